Lonavala-TSI physical plan
==========================

Lonavala-TSI is built as one flat ASAP7 hard macro. Triangles enter on the
north edge and quads and varyings leave on the south edge, so the record store
sits in the two north corners, the coefficient banks in the two south corners,
and the datapath runs down the middle between them. This page derives the
outline, the placement of macros and pins, the power grid, the clock tree and
the timing budgets that ``constraints/`` and ``flow/`` implement.

Outline
-------

The outline is fixed at 216.432 x 146.880 um (31,790 um2, aspect 1.474), the
size that gave the frozen netlist of run r09 a starting utilization of 54.05%.
It no longer follows the cell area, so that a later netlist change cannot move
the pins or the macros. The starting utilization of each run is printed by
``flow/floorplan.tcl`` and by ``scripts/check_floorplan.tcl``.

The die height is a multiple of 4.32 um (16 rows of 0.270 um and 90 M4 tracks
of 0.048 um), so that a macro placed flush with the top of the core has its M4
pins on track. The width is a multiple of 0.432 um (8 sites and 9 M5 tracks).
The core stands 2.16 um inside the die on every side (8 rows and 45 M4
tracks), so that the outer rails keep their vias to the straps and the corner
macros stay on track.

.. list-table:: Outline
   :header-rows: 1

   * - item
     - value
   * - die
     - 216.432 x 146.880 um, 31,790 um2
   * - core
     - 212.112 x 142.560 um, 30,239 um2
   * - aspect
     - 1.474 (goal 1.45 to 1.55)
   * - macro area
     - 5,218.9 um2 (6 x 8.36 x 42.0 um plus 2 x 33.25 x 46.8 um)
   * - starting utilization of the frozen netlist
     - 54.05% (run r09)
   * - starting and placed utilization
     - 51.52% and 56.38% (run r33; release 1.1, run r18: 53.62% and 58.36%)

Placement by unit
-----------------

.. figure:: ../runs/r33_units.png

   Placement of run r33 by unit (``scripts/unit_png.py`` on its final database)

The placement follows the data flow from north to south. The input buffer
sits at the triangle pins on the north edge, with the three setup units
around it between the record store halves. The tile scan takes the middle
band, the barycentric unit the east side of it, and the issue unit runs down
between the two lanes, which fill the south half between the coefficient
banks and reach the descriptor and varying pins on the south edge. The ring
node stays by its pins on the west edge. The grey cells are mostly the
buffers that repair adds at the top level.

Macros
------

Every fakeram macro has all its pins on its left edge on M4 and blocks M1 to
M4 only. A macro on the west side is therefore mirrored (MY), which turns its
pins to the east, and a macro on the east side is placed as drawn, so that all
pins face the centre of the die.

.. list-table::
   :header-rows: 1

   * - macros
     - place
     - orientation
   * - record store, low half (``g_half[0]``)
     - north-west corner, flush with the top and left core edges
     - MY
   * - record store, high half (``g_half[1]``)
     - north-east corner, flush with the top and right core edges
     - R0
   * - coefficient bank 0 (``g_bank[0]``, base, d1, d2)
     - south-west corner, in a row from the corner inwards
     - MY
   * - coefficient bank 1 (``g_bank[1]``, base, d1, d2)
     - south-east corner, in a row from the corner inwards
     - R0

Each macro keeps a 2 um halo, in which no row runs and a hard placement
blockage keeps global placement out. In front of the pins of
every bank macro there is a channel of 6.048 um (14 steps of 0.432 um) under a
soft placement blockage. The placer leaves the channel to the wires from the
pins, and repair can still put buffers there. Within a bank the macros hold
base, d1 and d2 from the corner inwards, so the d2 macro of each bank faces the
lanes.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - span
   * - north
     - ``tri_valid``, ``tri_data``, ``tri_ready``
     - 60 um centred on the edge, between the record macros
   * - south
     - ``quad_*``, ``vary_*``
     - 80 um centred on the edge, between the coefficient banks
   * - south
     - ``clk``
     - the middle of the edge, on M5
   * - west
     - ``rst_n``, ``ring_*``, ``scan_*``
     - between the top of bank 0 and the bottom of the low record macro, each
       less its halo
   * - east
     - none
     -

Pins on the north and south edges are on M5 and those on the west edge on M4,
at least two tracks apart. The west edge takes 150 pins, which need 14.4 um at
a pitch of 0.096 um, and has 49.8 um free between the corner macros. The north
edge has 144.6 um between the record macros, and the south edge 128.7 um
between the pin channels of the banks.

Power grid
----------

The grid is built by ``flow/pdn.tcl`` before placement. Rails on M1 and M2
follow the rows, M5 and M6 straps reach them through via stacks, M7 straps
carry the current down from a mesh on M8 and M9, and the M9 straps hold the
block's supply pins. Each macro has a grid of its own on M5 and M7.

.. list-table:: Core grid
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54
     - rails on every row boundary
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps over the logic, with via stacks to the M2 rails
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps across the core and over the macros
   * - M7
     - vertical
     - 0.544
     - 12.0
     - straps over the logic, from M8 down to M6
   * - M8
     - horizontal
     - 2.0
     - 6.0
     - top mesh
   * - M9
     - vertical
     - 2.0
     - 6.0
     - top mesh and the block's supply pins

.. list-table:: Macro grid, over each fakeram and 1.8 um around it
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - pitch (um)
     - use
   * - M5
     - vertical
     - 0.216
     - 2.7
     - straps on the macro's M4 supply rails
   * - M7
     - vertical
     - 0.544
     - 3.0
     - straps from M8 down to the core M6 straps

The static drop must stay under 3% of the supply on each rail, which is 21 mV
at 0.7 V. The chip feeds the M9 straps from one VDD and one VSS bump for every
48 x 50 um, and these 15 points of each rail are the sign-off's power sources
(VDD at x = 20.16 + 48k um, VSS at x = 16.16 + 48k um, y = 25, 75 and
125 um). At the workload's 78.5 mW of run r09 each rail carries 112 mA, or
7.5 mA a feed on average. The macros draw 46.8 mW of it: 7.3 mA for each
256x32 macro and 11.6 mA for each 64x256 macro, which puts 22 mA into each
south corner. The analysis counts each fakeram's own Liberty clock power
(about 3.1 mW per macro in the workload) on top of the specified 2 mW and
5 mW, so it is conservative by about 25 mW.

The kit gives M8 and M9 no resistance, and sign-off takes M7's 0.40 ohm per
square for them. The mesh is then no better a conductor than M7, and the drop
is mostly the spreading of each feed's current through it. With straps of
1.6 um every 12 um (run r10), each rail's mesh had 3.0 ohm per square in each
direction. The present straps are 2.0 um wide, the most that M8 allows, at the
1.0 um spacing that straps of that width need, so each rail takes a third of
each layer and the mesh has 1.2 ohm per square. The M9 offset puts a VDD strap
on every VDD feed and a VSS strap on every VSS feed.

Below the mesh the macros set the design, because each one draws its current
through a few straps over a small area. The macro grid puts an M5 strap of
each supply on the macro's M4 rails every 2.7 um. These straps are 0.216 um
wide and take four V5 cuts at each crossing of a core M6 strap, against two
on the 0.12 um core straps. The M7 straps every 3 um over
the macro take the current from the core M6 straps straight up to M8. Over
the logic, where the current is spread at about 2 uA/um2, the M7 straps every
12 um of run r10 were kept, because M7 straps every 6 um over the whole core
gained less than the M7 straps over the macros alone (see the table below).
The macro grid's halo is 1.8 um, not the placement halo of 2 um, so that the
core M5 straps still cross the outer rail of the rows beside each macro. With
a halo of 2 um pdngen removed the 14 via stacks on the rail below the record
macros (PDN-0195), and the cells at the ends of that rail drew their current
along up to 33 um of it.

The via arrays that pdngen generates by default break the deck's cut
spacing, so M6 to M7 uses a cut pitch of 0.078 um (46 nm between V6 cuts,
against 45 nm) and M8 to M9 a cut pitch of 0.114 um (74 nm between V8 cuts).

The M7 straps take 15.7% of the M7 track length of the core: 7.3% over the
macros and their halos, and 8.4% over the logic (10.7% with the grid of run
r10). Global routing of the clock tree database of run r11 (173876f) with
this grid left 570,629 M7 tracks (602,575 in run r10), of which the signals
used 0.37%, with no overflow on any layer.

Drop analysis
~~~~~~~~~~~~~

Sign-off measured 10.49% on VDD and 6.1% on VSS with the grid of runs r08
and r09, whose M5 to M8 via stacks also broke the deck's M6 width rule 109
times, and 4.54% (31.8 mV) on VDD with the grid of run r10.

The present grid was designed with OpenROAD's own analysis (``scripts/ir_drop.tcl``)
on the placed database of run r11 (173876f), with the grid of each variant
in place of the flow's. It takes the resistances that sign-off takes, the
feeds of ``signoff/lonavala_tsi.toml`` as squares of the strap width, the
workload's toggle rates that the sign-off power check wrote for the same
netlist (cells that placement added take OpenSTA's propagated activity) and
the macro power of the specification on top of each macro's Liberty power. The placed database
has no wires, so the cells draw 18 mW in place of the 31.7 mW of run r09 and
the total is 64.6 mW. The worst point of every variant lies in the south-west
bank, and in nearly all of them at its corner macro (``g_bank[0].g_field[0]``),
whose centre is 14 um from the nearest VDD feed and 10 um from the nearest
VSS feed.

.. list-table:: Worst drop by own analysis on the placed database of run r11 (mV)
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - grid of run r10 (M7 every 12 um, M8 and M9 1.6 um every 12 um)
     - 36.0 (5.14%)
     - 16.8 (2.39%)
   * - M8 and M9 2.0 um every 6 um, halo 1.8 um
     - 9.7
     - 11.3
   * - and M5 every 2.7 um over the macros with four-cut V5 arrays
     - 7.7
     - 10.1
   * - and M7 every 3 um over the macros (present grid)
     - 6.0 (0.86%)
     - 8.5 (1.21%)
   * - M7 every 6 um over the whole core in place of the macro M7 straps
     - 6.8
     - 8.7

The top mesh was the cause of the drop of run r10: with the same straps below
M8, widening and doubling the M8 and M9 straps cut the worst drop on VDD from
36.0 to 9.7 mV. The macro straps take a further 3.7 mV on VDD and 2.8 mV on
VSS. M7 straps every 6 um over the whole core gave less than M7 straps over
the macros alone, for twice the M7 track length over the logic.

Sign-off
~~~~~~~~

The grid was then checked by sign-off on databases of run r11 (173876f)
with the grid of ``flow/pdn.tcl`` put in place of the flow's. ``drc`` read the
placed database and a GDS streamed from it. ``power`` and ``ir`` read the clock
tree database, which has no detailed routing. One stub wire was added to it so
that the extraction of the power check finds a routed net, and every other net
is taken without wire capacitance, so the workload draws 75.5 mW in place of
the 78.5 mW of run r09. The fakeram views are typical only, so both drop
figures are estimates.

.. list-table:: Sign-off on the clock tree database of run r11
   :header-rows: 1

   * - check
     - grid of ``flow/pdn.tcl``
     - own analysis of the same
     - grid of run r10
   * - ``ir``, VDD
     - 8.04 mV (1.15%) at ``clkbuf_memory_2`` (42.8, 43.5)
     - 7.42 mV (1.06%)
     - 31.2 mV (4.46%) at the macro ``g_bank[0].g_field[0]``
   * - ``ir``, VSS
     - 8.88 mV (1.27%) at the macro ``g_bank[0].g_field[0]`` (6.3, 22.9)
     - 8.89 mV (1.27%)
     - 17.8 mV (2.54%) at the macro ``g_bank[1].g_field[1]``

The grid of run r10 gives 31.2 mV on VDD on this database, against 31.8 mV on
the routed database of run r10, so the missing wire capacitance changes the
drop by less than 1 mV.

``drc`` passed with no marker beyond the rules that stock blocks break, on 66
of the die's 330 windows (74,159 markers in 11 such rules) and on 66 windows
of a second draw (``--seed 2``, 73,260 markers in the same rules). M6.W.2 is
not among them.

On the final database of run r33 (release 1.2) the drop is 9.08 mV (1.30%)
on VDD and 9.33 mV (1.33%) on VSS, both worst at x 174.8 um, y 43.5 to
43.7 um, in the row beside the south-east bank. The deck passed on that run
with no marker beyond the stock rules (258 rules run). Run r34, release
1.2's rebuild from a clean checkout and its release run, read the same drop
and the same clean deck. Release 1.1 (run r18)
dropped 8.47 mV (1.21%) on VDD and 9.02 mV (1.29%) on VSS.

.. figure:: ../runs/r33_ir_vdd.png

   VDD drop, sign-off of run r33 after its ECO

.. figure:: ../runs/r33_ir_vss.png

   VSS drop, the same run

The drop map of a rail is drawn by ``scripts/ir_map.py`` from an instance
voltage file, either the sign-off check's ``ir/VDD.voltage.csv`` and
``ir/VSS.voltage.csv`` or those of ``scripts/ir_drop.tcl``, on a fixed scale
from 0 to 21 mV with the feeds marked.

.. code-block:: none

   signoff run signoff/lonavala_tsi.toml --only power,ir
   python3 scripts/ir_map.py build/signoff/lonavala_tsi/ir/VDD.voltage.csv VDD build/ir_vdd.png
   python3 scripts/ir_map.py build/signoff/lonavala_tsi/ir/VSS.voltage.csv VSS build/ir_vss.png

   ODB=build/flow/results/3_3_place.odb OUT=build/ir \
     ACTIVITY_TCL=build/signoff/lonavala_tsi/activity/activity.tcl \
     openroad -threads 4 -no_init -exit scripts/ir_drop.tcl
   python3 scripts/ir_map.py build/ir/VDD.voltage.csv VDD build/ir/VDD.png

Clock tree
----------

``clk`` enters at the middle of the south edge, and its tree is rooted at the
die centre, so the trunk runs straight north on M5 with double spacing. The
tree uses LVT buffers (BUFx12, BUFx16f and BUFx24), and the clock wires are
estimated with the M5 resistance of 19 ohm/um in place of the platform's
51 ohm/um. The target is 300 ps of insertion at SS, against the cap of 350 ps
measured to every sink, the macro clock pins included, and 40 ps of skew.
The SRAM clock pins are taken off the net before the tree is built and hung on
the register tree afterwards, so that they are balanced with the flops that
launch and capture their data. Clock gates are ICGx2 cells, those of the RTL
behind ``tsi_clock_gate`` and those that synthesis adds for registers that
load under an enable (see `Flow`_), all with ``scan_en`` on their test
enable. A gate with more
than 300 registers is cloned by location before the tree is built, because
the tree below one gate of 2,800 registers was two levels deeper than the
others and set the latency of the whole tree.

The builder balances each gate's subtree on its own, so copies of one gate
can differ by a buffer level. On the placement of r13 the ten copies of the
lane gate reached their registers from 301 to 344 ps. After the tree is
built and the SRAM clocks are hung, ``balance_clock_tree``
(``flow/clock_tree.tcl``) puts a BUFx4 in front of the clock pin of every gate
copy, and then of every buffer of the tree that drives registers, whose
earliest register is more than 30 ps ahead of the latest register of the
tree, where the buffer cannot make any register below that part the latest.
A buffer of the tree can drive both registers and further buffers, so a
part's latest arrival counts every register below it, and a delay buffer
whose part still ends past the latest arrival once the pass is timed is
taken out again. Run r14 balanced before the SRAM clocks were hung: 60
buffers took the registers from 281.6-331.2 ps to 294.0-331.2 ps, but the
SRAM clock buffers then loaded nets two levels above the leaves, and at the
end of the tree stage the registers spread from 294.5 to 345.2 ps
(``scripts/check_clock.tcl`` on the tree database of r14, estimated). In the
present order, on the same placement, 188 buffers took them from
281.9-345.9 ps to 309.4-344.3 ps. Balancing raises the median register
arrival that the SRAM clocks were matched to, and in r14 the SRAM clock pins
were the earliest sinks of ``clk``, so the SRAM delay buffers are set again
after balancing (``delay_memory_clocks``).

Run r16 is the first to route this order. In its tree stage 199 buffers (27
in front of gate copies and 172 in front of leaf buffers) took the registers
from 282.0-349.5 ps to 312.7-350.0 ps, and the SRAM clock pins then lay at
324.2 to 333.1 ps and needed no further delay buffer (estimated parasitics,
as printed by ``flow/cts.tcl``). On the extracted final database
``scripts/check_clock.tcl`` gives the sinks of ``clk`` from 289.4 to
333.4 ps at SS, so the skew is 44.0 ps against the 40 ps target, and the
SRAM clock pins lie between 293.9 and 310.9 ps. The latest sinks are
registers of the tile scan.

``ring_clk`` enters on the west edge and has a tree of its own for the ring
node's registers. It has no insertion cap, because the ring ports have 1.6 ns
budgets against a 4 ns period.

After the tree is built, ``::clock_tree_built`` is set and the SDC is read
again, so that the port budgets count from the mean clock arrival at the
registers, and timing is then repaired with propagated clocks.

Timing budgets
--------------

All budgets are at SS (0.63 V, 100 C) with 5% on-chip variation on every cell
and net. A scan flop (SDFHx1, LVT) takes about 86 ps from clock to QN at a
20 to 40 ps slew and 6 fF, and needs about 25 ps of setup.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - derivation
   * - register to register
     - about 680 ps of logic and wire
     - (909 - 30 uncertainty - 40 skew - 30 setup) / 1.05 - 86
   * - SRAM read to register
     - about 430 ps
     - (909 - 30 - 40 - 30 - 353 derated read) / 1.05
   * - ``tri_*`` input to register
     - about 385 ps
     - (909 - 450 - 30 - 25) / 1.05
   * - ``quad_ready`` to the ``quad_valid`` next state
     - about 470 ps
     - (909 - 360 - 30 - 25) / 1.05
   * - register to ``tri_ready``
     - about 320 ps
     - (909 - 450 - 30) / 1.05 - 86
   * - register to ``quad_*`` and ``vary_*``
     - about 405 ps
     - (909 - 360 - 30) / 1.05 - 86
   * - ring ports
     - about 2.2 ns
     - (4000 - 1600 - 100 - 25) / 1.05
   * - ``rst_n``, ``ring_rst_n`` to the first synchronizer stage
     - 909 ps
     - one core period, by set_max_delay
   * - crossings between ``clk`` and ``ring_clk``
     - 909 ps
     - one core period, by set_max_delay

The crossings are bounded to one core period so that data held under a
request and acknowledge handshake settles well before the two synchronizer
stages of its qualifier. Hold is checked at FF (0.77 V, 0 C) with 10 ps of
uncertainty. Each fakeram input needs 50 ps of hold from the macro's own clock
pin, which takes a few hold buffers on every macro input.

The placed design is held to a worst setup slack of -45 ps at SS before the
clock tree, with scan flops, clock gates, variation and uncertainty in place.
In ``tsi_lane`` and ``tsi_bary`` the worst slack of each pipeline stage must
lie within 80 ps of the worst stage, and no register there drives more than
32 sinks.

Memory derates
--------------

The fakeram views are characterized at the typical corner only (218 ps from
clock to read data at 0.7 V, 25 C). The SDC scales the macros' delays and
checks by the ratio that the kit's own cells show between corners. The
comparable cells are the clock-to-output arcs of the kit's flops, and the
ratios below are means over the whole delay table (7 slews by 7 loads) of the
Liberty files of each flavour.

.. list-table:: Measured corner ratios, DFFHQNx1 clock to QN
   :header-rows: 1

   * - flavour
     - SS / TT
     - FF / TT
   * - SRAM
     - 1.540 (1.388 to 1.648)
     - 0.684 (0.650 to 0.710)
   * - LVT
     - 1.438 (1.376 to 1.515)
     - 0.735 (0.703 to 0.763)
   * - RVT
     - 1.489 (1.414 to 1.585)
     - 0.705 (0.673 to 0.731)

The SRAM flavour is used, because it is the kit's flavour for memory devices
and it gives the wider spread. The 5% variation is applied on top of the ratio,
since an instance derate replaces the global one. Sign-off requires at least
10% each way on an instance with a typical view only, and no derate that makes
a path easier, so the side of each corner that the ratio does not cover is set
to 10%.

.. list-table:: Derates on the fakeram cells
   :header-rows: 1

   * - role
     - early delay
     - late delay
     - setup check
     - hold check
   * - slow
     - 0.90
     - 1.62 (1.540 x 1.05, a read of 353 ps)
     - 1.54
     - 1.54
   * - typical
     - 0.90
     - 1.10
     - 1.00
     - 1.00
   * - fast
     - 0.65 (0.684 x 0.95, a read of 142 ps)
     - 1.10
     - 1.00
     - 1.00
   * - session with several scenes and no role
     - 0.65
     - 1.62
     - 1.54
     - 1.54

Sign-off passes the role of each corner in ``SIGNOFF_ROLE``. The flow times
each mode and corner in a scene of its own (func_slow, func_fast, shift_slow
and shift_fast), and each scene reads its mode's SDC with its corner's role,
so the flow's derates are those of sign-off. The last row applies only where
several scenes are loaded without a role.

Scan
----

After the floorplan every flop is replaced by the scan flop of the same drive
and threshold (DFFHQN by SDFH), with SE on ``scan_en``. After global placement
the chains are stitched by location. The ``clk`` flops are split into 23 bands
of equal count by height, and each band becomes one chain that runs east along
its lower half and back west along its upper half, so that both ends lie near
the scan pins on the west edge. The ``ring_clk`` flops form chain 23. The band
of each height goes to the scan pin of the same rank, counted from the south.
SDFHx1 has only QN, so shifted data inverts at every flop. No chain ends on the
first stage of a synchronizer. Such a flop at the end of a chain is swapped
with the last other flop of the chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 22
     - ``clk``
     - 489 or 490 (11,268 flops, run r33)
   * - 23
     - ``ring_clk``
     - 308 (run r33)

The stitching step also builds ``scan_en`` as a planned tree from its west
pin: a BUFx16f at the pin, one BUFx12f at the west end of each of 12 bands of
equal count, and BUFx4f leaves of about 48 SE pins each. After the clock tree
is built, each chain is reordered within each of its halves so that flops on
the same clock leaf follow each other, keeping the same flops in each chain and
its last flop in place. Every Q to SI pair that missed hold on the placement of
run r11 sat across two leaves, and the reordering took the leaf changes along
the chains from 4,903 to 1,702 and the hold buffers of the tree stage from
5,638 to 3,314 (estimated parasitics, on the r11 placement). In run r16 it
took the leaf changes from 4,781 to 1,655.

The flow times the two modes of sign-off, func and shift, from the same SDC
files (``constraints/func.sdc`` and ``constraints/shift.sdc``), which hold
``scan_en`` at 0 and 1 by case analysis. The SI checks of the scan flops carry
no condition, so the func scenes time every Q to SI pair of shift mode for hold,
behind the clock gates too. In shift mode OpenSTA passes no clock through a
clock gate whose test enable is held at 1, so setup of gated registers in
shift mode (about 10 ns of slack) is left to sign-off. ``repair_design``
leaves alone every net that carries a constant, so the ``scan_en`` nets are
repaired with their case analysis lifted, after every step that adds loads to
them. ``constraints/flow.sdc`` remains only for the clock period of synthesis
and for the constraint check.

Flow
----

Synthesis runs in ORFS, and every later stage is a Tcl script of plain
OpenROAD commands in ``flow/`` that reads the previous database and writes its
own under ``build/flow/results/``. A stage is run again only when the content
of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - output
   * - synthesis
     - ``flow/config.mk`` (ORFS)
     - ``1_synth.v``
   * - floorplan, macros, pins, taps
     - ``flow/floorplan.tcl``
     - ``2_1_floorplan.odb``
   * - scan flops
     - ``flow/scan_swap.tcl``
     - ``2_2_scan_swap.odb``
   * - power grid
     - ``flow/pdn.tcl``
     - ``2_3_pdn.odb``
   * - tie cells, port buffers, global placement
     - ``flow/global_place.tcl``
     - ``3_1_global_place.odb``
   * - scan chains, legalization
     - ``flow/scan_stitch.tcl``
     - ``3_2_scan_stitch.odb``
   * - repair, detailed placement, timing repair
     - ``flow/place.tcl``
     - ``3_3_place.odb``
   * - clock trees, timing repair with propagated clocks
     - ``flow/cts.tcl``
     - ``4_1_cts.odb``
   * - global route, timing repair on routed parasitics
     - ``flow/global_route.tcl``
     - ``5_1_global_route.odb``
   * - detailed route
     - ``flow/route.tcl``
     - ``5_2_route.odb``
   * - filler, timing on extracted parasitics
     - ``flow/final.tcl``
     - ``6_final.odb``, ``6_final.def``, ``6_final.spef``
   * - layout
     - KLayout (``def2stream.py``)
     - ``6_final.gds``
   * - hand-off views
     - ``flow/views.tcl``, ``flow/handoff.mk``
     - ``build/handoff/``

Synthesis maps for the slow corner with LVT first and RVT and SLVT allowed,
without the stock adder map, and keeps the hierarchy, so that every cell
carries its unit's name. DFFHQx4 is barred, because it has no scan twin. The
output wires of the registers that the RTL marks with keep are kept as well
(``flow/synth_keep.tcl``), so that each copy can be counted in the netlist.
The same script gates the clock of every group of 32 or more flip-flops that
share a clock and an enable: Yosys' ``clockgate`` puts them behind one ICGx2
and drops their feedback multiplexers, after ``opt -full`` has merged the
copies of each enable that the frontend leaves for every bit. A flip-flop whose
synchronous reset overrides its enable stays ungated. The gates' test enables
are tied low in synthesis and joined to ``scan_en`` in ``flow/scan_swap.tcl``.
In run r18 4,334 registers on the free clock changed on fewer than one cycle
in twenty; release 1.2 gates them (runs/r22_power.rst, runs/r24_clock_gating.rst).
Global placement is timing driven at a target density of 0.70. Setup is
repaired at the slow corner and hold at the fast one, hold only once the tree
exists: with ideal clocks the placement stage's hold repair of r26 put 420
buffers on paths that the tree stage then repaired again (runs/r27_hold_margin.rst).

Every setup repair of the flow, from placement to the ECO, treats the
pipeline registers of the lanes and of the barycentric unit as if the clock
had more setup uncertainty at their clock pins, 130 ps more in the lanes and
125 ps in the barycentric unit (``flow/stage_margin.tcl``), so that each stage
keeps at least that much slack where repair can reach it. The two lanes are
the same logic, yet the placement of r17 gave one stage 92.9 ps of slack in
lane 0 and 167.4 ps in lane 1, a difference that alone fills most of the 80 ps
allowed for the stage spread. In the first placement of r18 the barycentric
stage 1 kept 59.6 ps against 182.7 ps in stage 3, on prefix ORs mapped to
OR5x1 cells that repair does not touch while their slack is positive. Sign-off
and the project's checks read the SDC unchanged.

.. list-table:: Hold buffers by stage, runs r18 (release 1.1) and r33 (release 1.2)
   :header-rows: 1

   * - stage
     - r18
     - r33
   * - placement (``flow/place.tcl``)
     - 407
     - 0 (hold is repaired from the tree on)
   * - clock trees (``flow/cts.tcl``)
     - 3,793
     - 1,536
   * - global route (``flow/global_route.tcl``)
     - 207
     - 109 (30 removed before its repair)
   * - timing ECO (``flow/eco.tcl``)
     - 203 (34 by its log line)
     - 503 (22 removed before its repair)
   * - final database (``scripts/hold_buffers.tcl``)
     - 4,610, all BUFx2 (RVT)
     - 2,148: 2,147 HB4xp67 and 1 BUFx2 (RVT)

r33's counts by stage are the hold<N> names of the final database first
found in each stage's database (``scripts/hold_names.tcl``,
``scripts/hold_classes.py``); r18's are counted in each stage's database.

.. list-table:: Checks
   :header-rows: 1

   * - script
     - holds
   * - ``scripts/check_clones.py``
     - every register that the RTL marks with keep in ``tsi_lane`` and
       ``tsi_bary`` still has one flop per bit after synthesis
   * - ``scripts/check_constraints.tcl``
     - no unconstrained endpoint, no SDC query that matches nothing, every
       macro fixed inside the core without overlap, every supply pin on its
       net and the grid connected
   * - ``scripts/check_floorplan.tcl``
     - aspect within 0.05 of 1.5, starting utilization within 0.5 of 54%,
       placed utilization at most 70%, macro corners and orientation, pins
       facing the centre, bank channels of 6 +/- 0.5 um, nothing within 2 um
       of a macro, the channel blockages, pin edges, signals up to M7, supply
       pins on M9, 24 chains of at most 600 flops in their own domains
   * - ``scripts/check_vt.tcl``
     - SLVT at most 35% of the cells
   * - ``scripts/check_fanout.tcl``
     - no register of ``tsi_lane`` or ``tsi_bary``, and no register elsewhere
       with most of its sinks in them, drives more than 32 sinks, counted
       through buffers and inverters
   * - ``scripts/check_balance.tcl``
     - at SS, each stage of ``tsi_lane`` and ``tsi_bary`` within 80 ps of the
       worst stage of its unit
   * - ``scripts/check_clock.tcl``
     - at SS, the clock arrival at every sink of ``clk`` (registers and
       macro clock pins) at most 350 ps, and the skew at most the 40 ps
       target
   * - ``scripts/check_unloaded.tcl``
     - every cell with a signal output drives an input pin or an output
       port, unless ``scripts/unloaded.txt`` lists it with a reason

``make flow-ci`` runs synthesis through the stitched global placement and the
first three checks, and ``make check-placed`` the last four with the
floorplan check on the placed database. ``make check-clock`` runs the clock
check on the tree, and ``make check-routed`` runs it and the placed checks on
the final database. ``make handoff`` builds the layout and the hand-off views
and checks each view once, and ``make signoff`` builds the layout, then
builds the views, runs the sign-off command and every own check as steps of
``scripts/signoff_all.sh``, each even when an earlier one failed, and fails
if any of them failed. The placed checks run there on the routed
database before fill, whose fillers would count into the utilization, and the
clock check on the final database.

.. list-table:: Own checks, run r37 (release 1.3)
   :header-rows: 1

   * - script
     - result
   * - ``scripts/check_floorplan.tcl``
     - pass, starting utilization 51.30%, placed 56.10%
   * - ``scripts/check_vt.tcl``
     - pass, SLVT 21.4% of 78,094 cells
   * - ``scripts/check_fanout.tcl``
     - pass, at most 28 sinks into ``tsi_lane`` and 24 into ``tsi_bary``
   * - ``scripts/check_balance.tcl``
     - pass, lane stages within 34.1 ps, barycentric stages within 16.7 ps
   * - ``scripts/check_clock.tcl``
     - fail on the skew, 56.0 ps; insertion delay 342.0 ps
   * - ``scripts/check_unloaded.tcl``
     - pass, no cell without a load

Before commit 81754f9 the clock and stage balance checks called
``extract_parasitics`` on a routed database and timed it at once, but that
command alone does not annotate the timing graph. Their figures on routed
databases, those of r14 among them, were therefore timed without wire
parasitics. The checks now write the extraction to a SPEF and read it back,
and they stop with an error unless the arrival at a probe clock pin moves (in
r16 from 230.0 to 310.3 ps). The stage spreads above and the clock figures
of r16 under `Clock tree`_ are the first that were timed with wires.

Clock tree build
----------------

``flow/cts.tcl`` builds both trees with OpenROAD's tree builder, using the
procedures of ``flow/clock_tree.tcl``. The clock wires are estimated with the
M5 resistance (``set_wire_rc -clock -layer M5``).

First, every clock gate with more than 300 register sinks is cloned. Its sinks
are sorted by location and cut into parts of at most 300, and each part gets a
copy of the gate at its centre, with the gate's own clock, enable and test
enable. The lane gate becomes ten gates, and the barycentric pipeline gate,
the record gate of edge setup and two gates of the tile scan two or three
each. The cells are then legalized.

The tree uses BUFx12, BUFx16f and BUFx24 (LVT), with a BUFx24 root and
clusters of at most 30 sinks within 60 um. The builder places the root of the
H-tree at the centre of the sinks, which is the die centre. A BUFx12 is placed
at the ``clk`` pin and drives the trunk to the root, because the port is
timed with a BUFx2 driver and would otherwise carry the trunk wire itself.
Every clock gate gets a tree of its own below it. The builder pads the
shallower branches with delay buffers from its own estimate of each subtree;
with the gates that synthesis adds, that padding put small gates' registers
latest (393 ps in trial r24), so ``remove_builder_delay_buffers`` takes every
such buffer out again and ``balance_clock_tree`` pads on timed arrivals.
The builder can also leave a register in a leaf cluster far from its buffer:
in r28 three registers of edge setup lay 69 to 71 um from theirs, and their
clock slew at TT was 81.7 ps against 60 ps, and two free-leaf registers about
37 um from their buffer reached 62.3 ps. ``regroup_stray_sinks 30 32 0.6``
moves each register more than 30 um from its leaf buffer to the nearest leaf
buffer of the same root net, if that one is at most 0.6 of the distance away
and drives fewer than 32 loads. In r31 it moved 16 of 18 such registers, all
five of r28's among them, and the same 16 in r33, whose sign-off ``clocks``
check read 46.9 ps at TT, with no pin over 60 ps (runs/r33_release.rst).

The eight fakeram clock pins are disconnected before the tree is built. After
it, ``::clock_tree_built`` is set and the constraints of every scene are read again.
Each macro then gets a BUFx12 of its own 3 um in front of its clock pin, fed
from the net two levels above the nearest leaf buffer of the ungated register
tree. BUFx4 delay buffers are added in front of it, one at a time, until the
pin's arrival is within 15 ps of the median arrival at the registers, and
again after the tree is balanced.

Each clock gate clone takes its SE from the ``scan_en`` leaf in the middle of
its own part, and the ``scan_en`` nets are repaired again. The scan chains are
then reordered by clock leaf (``flow/scan_reorder.tcl``): within each half of
a chain the flops of one leaf follow each other, and the leaves follow each
other from the latest clock arrival to the earliest, so that a shift from one
leaf to the next is captured no later than it is launched. Setup and hold are
then repaired in all four scenes, hold with 5 ps of margin (10 ps up to r26;
the ECO repairs hold again with 10 ps on extracted parasitics), and the cells are
legalized. Every hold repair of the flow may use the kit's delay cells
HB1xp67 to HB4xp67, which the exclusion of fractional drives keeps from every
other repair (``repair_hold`` in ``flow/hold_margin.tcl``); an HB4xp67 gives
34 ps at FF where a BUFx2 gives 13 ps. The first flop of each scan chain gets 15 ps more hold uncertainty in
the flow's own sessions (``flow/hold_margin.tcl``), because the path from its
``scan_in`` port was the worst hold path at FF after routing in r08, r14n and
r14, and the reroute of r14's ECO moved it by up to 17 ps. The nets above the leaf level get the rule
``clock_trunk``, with twice the spacing of M4 to M7 (0.048 um on M4 and M5,
0.064 um on M6 and M7) at the layers' own width. Twice the width was tried in
run r06 and left 135 violations of the kit's rect-only rule on M4 to M6 that
the router did not clear. The rule is set after repair so that the resizer
never works on a net that carries it.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing keeps
40% of M2, 30% of M3 and 20% of M4 to M7 free for the detailed router, which
needs the lower layers for pin access. Global routing stops on any overflow,
so detailed routing starts only from a clean global route. Timing is repaired
once on the global route's parasitics. Incremental global routing around that
repair stopped with GRT-0229, so the route stage clears the guides and routes
the repaired design globally again before detailed routing. The kit's technology LEF has no antenna rules, so no diodes
are inserted and ``check_antennas`` is run only as a record.

Detailed routing runs on the flow's thread count (``THREADS``, 8 by default).

Timing ECO
----------

The routed design is extracted in a session of its own
(``flow/extract.tcl``), because extraction drops the router's patches from the
database. ``flow/eco.tcl`` then reads the routed database with that SPEF in
each scene and repairs slew and capacitance to 20% under their limits, then
setup with 10 ps of margin, then hold with 10 ps of margin (25 ps at the
first flop of each chain), inside an incremental
global route. Before the hold repair, ``remove_spare_hold_buffers``
(``flow/hold_margin.tcl``) takes out each hold buffer whose worst hold slack
over the four scenes, less its own delay, still leaves 20 ps, where the pin
that drives it keeps 10 ps of setup slack; the buffers are visited from the
most slack down and timed again after each removal. The global routing stage
does the same with 25 ps before its own hold repair. The removal edits the
database (the loads join the buffer's input net) after both nets lose their
wires: the resizer's ``remove_buffers`` stopped r31's ECO with GRT-0703. In
r31 the global routing stage removed 30 of the 1,311 buffers that had 25 ps
or more, and trial r31e2 removed 22 of 1,505 in the ECO; most buffers with
slack to spare owe it to their own delay of about 34 ps at FF. The final
database of release 1.2 (run r33, the same removals) holds 2,148 hold
buffers. Only new and resized cells may move in
legalization, and new cells keep one site free on each side. Every net of a
new, resized or moved cell loses its wires, and the stage writes
``5_3_eco_placed.odb``. ``flow/eco_route.sh`` then runs the detailed router in
a session of its own. A repair that changed no cell keeps the routed database
as it is. The first attempt routes every signal net again from the guides,
which finished with 0 violations in r14 (74.8 minutes) and again in r16,
where the detailed router took 41.2 minutes for 89,047 nets. If it stops with
DRT-1231, a pin without an access point, the second attempt routes only the
nets of the changed cells. The stage writes ``5_3_eco.odb``.

The ECO repairs setup and hold on estimates of the nets that it changes,
and the extraction after its route can still find a miss. Two further
stages take such misses without moving a cell or a wire. ``flow/eco_extract.tcl`` writes
the SPEF of ``5_3_eco.odb`` in a session of its own, and
``flow/eco_swap.tcl`` swaps the data cells of the worst setup path at SS,
after its launching flop, to their SLVT twins, which have the same footprint
and pins, until no path misses 5 ps. Clock tree cells, delay cells, flops and
clock gates are left alone, and a swap is taken back where hold at FF would
then miss. A hold path at FF under 1 ps with no swapped cell on it has the
data cell nearest its start, whose setup paths keep the 5 ps margin, swapped
to RVT (or LVT) of the same footprint instead; a miss that neither explains
stops the stage. In run r37 the ECO's route left a memory write-data pin at
-1.1 ps of hold, and one BUFx2 taken from LVT to RVT brought it to +1.4 ps.
In run r35 it swapped 7 cells on the path from
``u_bary/pick_last`` into the enable of ``u_tile_scan/row_gate``, which read
-10.6 ps after the ECO's route, and setup at SS read +8.1 ps on that
extraction. The stage writes ``5_4_eco_swap.odb``, which the final stage
fills.

In runs r09 and r11 the router stopped with DRT-1231 on pins of nets that the
ECO had not touched, in r11 on cells more than 4 um from any new cell. Both
times the nets of the changed cells' neighbours had been routed again as
well (9,540 nets in r11), which left 13,253 violations after the first pass
and had the router rip up many untouched nets around them. With only the
changed cells' nets routed again, the same repair in r11 took 540 nets and
left 322 violations after the first pass and 27 after the second, and then
stopped on the SE pin of ``u_ring_node/core_copy_culled[9]``, a flop under
the M2 to M5 via stacks of an M5 strap pair, the same pin as in r09. The
likely reading, not yet proven, is that a flop under those stacks keeps its
pins reachable only while the nets around it are routed together, so the
ECO falls back to routing every net again.

Fill and layout
---------------

Fillers (FILLER and FILLERxp5, LVT) are
then placed in every gap of every row, the taps stay where they are and
supplies are connected again. The database and the DEF are written before
the parasitics are extracted with the platform's OpenRCX rules, because
extraction drops the router's patches. The layout is streamed by KLayout with the platform's layer map, with
the standard cells as instances of the kit's GDS. The fakeram macros have no
layout and stay empty cells.

Hand-off views
--------------

``make handoff`` writes the views under ``build/handoff/`` from the final
database, one corner and mode a session, and checks each of them once.
:doc:`integration` lists them, with the checks and how closely the timing
models agree with the block's own paths.
