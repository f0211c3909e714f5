Lonavala-TSI integration
========================

``lonavala_tsi`` is delivered as one flat ASAP7 hard macro of
216.432 x 146.880 um, clocked at 1.1 GHz (909 ps) with a 250 MHz
configuration ring clock. Each shader core holds one instance, so a GPU
integrates ten. This page gives what the shader core must provide at the
block's boundary: pins, port budgets, clocks, resets, scan, supply, layers and
power. What happens at the ports cycle by cycle is in :doc:`interface`, and
the physical plan behind the figures is in :doc:`floorplan`.

Figures marked *run r37* come from run r37, which built release 1.3's layout
and views (``runs/r37_release.rst``); the views in ``views/`` are r37's. Run
r38, one ``make signoff`` of a clean checkout of the release commit,
rebuilt the same databases and views (``runs/r38_release.rst``).
Figures marked *run r35* come from release 1.3's first layout, r35
(``runs/r35_release.rst``). Figures marked *run r33* come from run r33, the
``make signoff`` of release 1.2 (``runs/r33_release.rst``), and were not
taken again for release 1.3. The
pins, die and port budgets are the same in both releases.

Views
-----

``make handoff`` writes the views under ``build/handoff/`` from the final
database (``build/flow/results/6_final.odb``), its extracted parasitics and
the flow's GDS, and checks each one once after it is built.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - source
   * - layout
     - ``lonavala_tsi.gds``
     - the flow's stream of the final DEF with the platform's layer map and
       the standard cells' layouts merged
   * - abstract
     - ``lonavala_tsi.lef``
     - OpenROAD ``write_abstract_lef -bloat_occupied_layers``, with the
       obstructions on M8 cut back to the supply straps and none on M9
   * - timing models at SS and FF
     - ``lonavala_tsi_slow.lib``, ``lonavala_tsi_fast.lib``, and the early
       models ``lonavala_tsi_slow_early.lib``, ``lonavala_tsi_fast_early.lib``
     - OpenROAD ``write_timing_model`` in functional mode, one corner a
       session; the early model is the same model with the block's early
       output arrivals and derated hold checks
   * - netlist
     - ``lonavala_tsi.v``
     - the scan-inserted final netlist without fillers, taps and decaps
   * - parasitics
     - ``lonavala_tsi_slow.spef``, ``lonavala_tsi_fast.spef``
     - OpenRCX extraction of the final database
   * - constraints
     - ``sdc/func_slow.sdc``, ``sdc/func_fast.sdc``, ``sdc/shift_slow.sdc``,
       ``sdc/shift_fast.sdc``
     - ``write_sdc`` of ``constraints/func.sdc`` and ``constraints/shift.sdc``
       as they read on the final database at each corner

The abstract and the four models are also kept in ``views/`` (``make
update-views``), and sign-off compares them with the ones just built. The
abstract, the models and the constraints name their generator in their first
lines.

.. list-table:: Checks run by ``make handoff``
   :header-rows: 1

   * - views
     - script
     - holds
   * - abstract
     - ``scripts/check_lef.tcl``
     - the LEF reads beside the technology LEF and one instance connects in a
       test top; its size is the die's, every port of the netlist has a pin
       at an edge on M1 to M7, the supply pins are on M9 only, M1 to M7 are
       obstructed, M8 over less than half of the block and no other layer
   * - timing models
     - ``scripts/check_model.tcl``
     - OpenSTA reads each model with its early model as the minimum
       library, both characterized at the corner's voltage and temperature,
       the model has both clock tree path arcs, and the block's own port
       paths timed through them in a test top agree as described under
       `Timing models`_
   * - netlist, parasitics, constraints
     - ``scripts/check_netlist.tcl``
     - OpenROAD reads the netlist with the kit's Liberty, the SPEF and each
       mode's SDC at each corner, finds parasitics for every driver that has
       a load, and gives the database's worst setup and hold slack within
       1 ps
   * - layout
     - ``scripts/check_gds.py``
     - the GDS has ``lonavala_tsi`` as its only top cell, lies within the
       abstract's outline, has a layout for every cell but the two memory
       macros, and uses only layers of the platform's map

The kit gives the fakeram macros no layout, so the two macro cells
(``fakeram7_256x32`` and ``fakeram7_64x256``) are empty in the GDS. Their
abstract views, from the kit's LEF, are what the block was placed, routed and
checked against. The platform's OpenRCX rules have one set of coefficients,
so the slow and fast SPEF files are the same extraction. The netlist leaves
out cells that have no signal pin, and the GDS holds them.

Pins
----

Signal pins are on M5 on the north and south edges and on M4 on the west
edge, at least two tracks apart. The east edge has no pins. The supply pins
are the M9 straps.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - bits
   * - north
     - M5
     - ``tri_valid``, ``tri_data[127:0]``, ``tri_ready``
     - 130
   * - south
     - M5
     - ``quad_valid``, ``quad_data[63:0]``, ``quad_ready``, ``vary_valid``,
       ``vary_data[127:0]``, ``clk`` (at the middle of the edge)
     - 196
   * - west
     - M4
     - ``rst_n``, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[47:0]``, ``ring_out_valid``, ``ring_out_data[47:0]``,
       ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``
     - 150
   * - over the block
     - M9
     - ``VDD``, ``VSS``
     - 36 straps

Port budgets
------------

The block was closed to the budgets below (``constraints/common.sdc`` and
``constraints/scan_ports.sdc``). A budget counts from the clock edge at the
mean clock arrival at the block's registers, not from the clock pin. An input
budget is the latest arrival at the pin that the block accepts. An output
budget is the time left to the parent between the pin and the next edge at
that same arrival. Every minimum is 0, so an input must not change before the
mean arrival, and an output changes no earlier than it.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input, max
     - output, max
   * - ``tri_valid``, ``tri_data``, ``tri_ready``
     - ``clk``
     - 450 ps
     - 450 ps
   * - ``quad_ready``, ``quad_valid``, ``quad_data``, ``vary_valid``,
       ``vary_data``
     - ``clk``
     - 360 ps
     - 360 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns
     - 1.6 ns
   * - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 363.6 ps (functional), 4 ns (shift)
     - 363.6 ps (functional), 4 ns (shift)
   * - ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - 1.6 ns (functional), 4 ns (shift)
     - 1.6 ns (functional), 4 ns (shift)
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - 909 ps from the pin to the first synchronizer stage, no hold
     -

Every input, the clock pins included, was driven by a ``BUFx2_ASAP7_75t_L``
and every output was loaded with 10 fF. The parent must drive each input at
least as strongly and load each output with no more than that. Note that
``quad_ready`` is the one ``clk`` input that is not captured directly in a flop
(it goes into the next state of ``quad_valid``), so its budget leaves the block
about 470 ps at SS.

Timing models
~~~~~~~~~~~~~

The models are written from the functional SDC without ``set_driving_cell``.
The block would otherwise count the clock pin's driver into every arc and
show the parent more hold margin than flat timing does. The context of the
arcs is therefore:

- inputs switch with an ideal transition, and the setup and hold arcs are
  single values;
- the clock-to-output arcs are tables over the output load, on the load axis
  of the cell that drives the pin (1.44 to 92.16 fF);
- the clock pins carry the minimum and maximum insertion delay as clock tree
  path arcs;
- no arc contains on-chip variation or clock uncertainty, because
  ``write_timing_model`` sets the SDC's derates aside while it characterizes;
- the clock-to-output arcs of ``write_timing_model`` hold the late arrival
  only.

Each corner therefore has two models. ``lonavala_tsi_CORNER.lib`` holds the
late arrivals, and ``lonavala_tsi_CORNER_early.lib`` is the same model with
each output's clock-to-output arcs set, at the outputs' load, to the block's
early arrival at that output, and each input's hold arcs raised by what the
block's derates take from its hold slack. The parent must read the early model as the
minimum library of the corner (in OpenSTA, ``read_liberty -min`` or
``define_scene -liberty_min``), or an early path through the block reads as
late as the late one, and hold at the boundary reads up to about 20 ps better
than it is.

The parent must time the models with propagated clocks. With an ideal clock,
OpenSTA takes the clock tree path off the model's arcs, which then count from
the block's registers instead of its clock pin. The parent must also apply its
own 5% on-chip variation, which derates the clock-to-output arcs but not the
setup and hold arcs, since those are timing checks.

No port path passes through a memory macro, so the models do not rest on the
typical-only memory views.

``scripts/check_model.tcl`` takes the worst path from a triangle or
``quad_ready`` input to a register and the worst path from a register to a
descriptor or varying output, late and early, from the block's own report on
the extracted design, and times the same paths through both models in a test
top with the same budgets. Without derates, the input setup path must agree
within 2 ps, and no other path may show more than 2 ps of slack over the
block's. With the block's derates applied on both sides, the input hold and
early output paths are held to the same bound. The input setup and late
output paths are not judged with derates, because the arcs carry no on-chip
variation of their own. A positive difference there is slack that the model
shows and the block does not have, and the parent must keep that much slack
on the path, or time the boundary flat with the block's netlist and SPEF.

.. list-table:: Model slack minus the block's own slack, run r37, early models as the minimum library
   :header-rows: 1

   * - corner
     - path
     - without derates
     - with derates
   * - SS
     - input to register, setup
     - 0.0 ps
     - +30.7 ps (not judged)
   * - SS
     - input to register, hold
     - -33.4 ps
     - -13.5 ps
   * - SS
     - register to output, late
     - -21.1 ps
     - -22.1 ps (not judged)
   * - SS
     - register to output, early
     - +0.8 ps
     - +0.8 ps
   * - FF
     - input to register, setup
     - 0.0 ps
     - +17.4 ps (not judged)
   * - FF
     - input to register, hold
     - -22.6 ps
     - -8.6 ps
   * - FF
     - register to output, late
     - -11.1 ps
     - -11.7 ps (not judged)
   * - FF
     - register to output, early
     - +0.5 ps
     - +0.5 ps

With the late model alone read for both early and late paths, as the models
of release 1.2 were delivered, the check failed at both corners on r35's
database: the early output path showed +41.2 ps (SS) and +23.0 ps (FF) over
the block, and the derated input hold +18.8 ps and +11.8 ps.

Clocks
------

``clk`` enters at the middle of the south edge and drives one tree, rooted at
the die centre, that also clocks the eight memory macros. Its insertion delay
is capped at 350 ps at SS, measured to every sink. The shader core balances
its launcher and register file against the mean arrival, which is where the
port budgets count from. ``ring_clk`` enters on the west edge and has a tree
of its own for the ring node. ``ring_clk`` may stop in functional mode. The
core then keeps the configuration it holds, and after a core reset
``tri_ready`` rises only once ``ring_clk`` runs.

The table gives the late arrival at every register and memory clock pin, and
the mean arrival at the registers, midway between early and late, from which
the port budgets count. ``make handoff`` prints them in the logs of the model
sessions.

.. list-table:: Clock arrival, extracted, run r37
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - latest
     - skew
     - mean for the port budgets
   * - ``clk``
     - SS
     - 276.5 ps
     - 332.5 ps
     - 56.0 ps
     - 281.9 ps
   * - ``clk``
     - FF
     - 177.3 ps
     - 226.7 ps
     - 49.4 ps
     - 183.8 ps
   * - ``ring_clk``
     - SS
     - 114.6 ps
     - 139.2 ps
     - 24.6 ps
     - 114.4 ps
   * - ``ring_clk``
     - FF
     - 74.3 ps
     - 88.3 ps
     - 14.0 ps
     - 74.3 ps

These arrivals are timed as in the models, without a driving cell on the
clock pin. The block's own clock check (``scripts/check_clock.tcl``) times
``clk`` with the ``BUFx2_ASAP7_75t_L`` driver of the block's constraints and
gives, at SS in run r37, the latest sink at 342.0 ps and a skew of 56.0 ps,
against the 40 ps target. The eight memory clock pins lie between 294.0 and
317.0 ps there.

Ring clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~~

``ring_clk`` (4 ns) is asynchronous to ``clk``. The ring ports are
synchronous to ``ring_clk``, so the neighbouring ring nodes must be clocked by
the same ``ring_clk`` and balanced to the block's mean ``ring_clk`` arrival.
The parent must declare ``clk`` and ``ring_clk`` asynchronous. The models
have no arc between them.

Inside the block, the core and the ring side exchange a configuration copy
and a counter snapshot under two four-phase handshakes. The request and
acknowledge levels and the ``cfg_loaded`` flag cross through two-flop
synchronizers (``tsi_sync``), and the multi-bit copies stay still from the
request until the acknowledge. These paths are bounded to one core period.
No crossing reaches a port.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and are synchronized on assertion and on release by a
``tsi_reset_sync`` in their own domain. Each reset therefore acts at the third
rising edge of its clock after the pin falls, and the domain runs until then.
Each must be held low for at least
four cycles of its clock with the clock running. Either may be asserted while
the other domain runs.

.. list-table::
   :header-rows: 1

   * - event
     - outcome at the ports
   * - ``rst_n`` low
     - transfers may still be taken at the first two rising edges of ``clk``
       after ``rst_n`` falls and are dropped with everything in flight;
       ``tri_ready`` and ``quad_valid`` are low from the third, and
       ``vary_valid`` from the fourth, until the reset ends
   * - ``rst_n`` high again
     - the core requests its configuration from the ring side; with
       ``enable`` set, ``tri_ready`` rises after it is loaded, within 16
       ``ring_clk`` cycles of the release when ``ring_clk`` runs and no ring
       reset intervenes; the first beat accepted is a header
   * - ``ring_rst_n`` low
     - a packet at the first two rising edges of ``ring_clk`` after the pin
       falls may still be performed, and a configuration written there may
       reach the core before the defaults do; from the third the ring
       registers hold their reset values and ``ring_in_valid`` is ignored, and
       ``ring_out_valid`` is low from the fourth; the core keeps running
   * - ``ring_rst_n`` high again
     - ``ring_in_valid`` is ignored at the first two rising edges of
       ``ring_clk`` after the pin rises, and packets are accepted from the
       third; the default configuration reaches the core within 16
       ``ring_clk`` cycles of the release when no core reset intervenes, and
       is used from the core's next triangle boundary

Because the first beat accepted after a core reset is taken as a header,
primitive assembly must be reset with ``rst_n``, or must abandon a triangle
that it was sending when the reset came.

Scan
----

Every flop is a scan flop (``SDFH``), and the chains are stitched by location
within one clock domain (``flow/scan_stitch.tcl``). ``SDFHx1`` has only an
inverting output, so shifted data inverts at every flop.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - shift clock
     - flops per chain
   * - 0 to 22
     - ``scan_in[22:0]``, ``scan_out[22:0]``
     - ``clk``
     - 489 or 490, 11,268 in all (run r33)
   * - 23
     - ``scan_in[23]``, ``scan_out[23]``
     - ``ring_clk``
     - 308 (run r33)

Shift runs at 100 MHz (10 ns) on both clocks with ``scan_en`` held at 1
(``constraints/shift.sdc``), and clock gates take ``scan_en`` as their test
enable, so every register shifts. Sign-off holds ``scan_en`` at 0 in
functional mode and at 1 in shift mode, so it is not timed in either. It
must be switched with the clocks stopped, or at least one shift period before
the next edge. Inside the block ``scan_en`` is distributed by a buffer tree
from its west pin, which is repaired for slew and capacitance but timed in
neither mode. No scan DEF is delivered. The chain order is in the
netlist.

Supply
------

``VDD`` and ``VSS`` are pins on the block's own M9 straps, 2.0 um wide at a
6 um pitch for each rail, running north to south over the core, with a strap
of each rail on every feed point below. The static IR drop of the
block was computed with the supply fed at the points below
(``signoff/lonavala_tsi.toml``, ``[power]``), one ``VDD`` and one ``VSS``
point for every 48 x 50 um, which stand for the parent's bumps or vias on M9.
The parent must connect each rail at these points or more densely.

.. list-table::
   :header-rows: 1

   * - rail
     - x (um)
     - y (um)
   * - ``VDD``
     - 20.16, 68.16, 116.16, 164.16, 212.16
     - 25.0, 75.0, 125.0
   * - ``VSS``
     - 16.16, 64.16, 112.16, 160.16, 208.16
     - 25.0, 75.0, 125.0

The drop inside the block adds to the parent's drop up to these points, and
the 3% limit per rail is shared between the two levels.

.. list-table:: Static drop inside the block, run r33
   :header-rows: 1

   * - rail
     - drop
     - share of the 3% limit
   * - ``VDD``
     - 1.30% (9.08 mV)
     - 43%
   * - ``VSS``
     - 1.33% (9.33 mV)
     - 44%

The worst point of both rails is at x 174.8 um, y 43.5 um (``VDD``) and
43.7 um (``VSS``), in the row beside the south-east coefficient bank.

Layers and keep-outs
--------------------

Signals are routed on M1 to M7. The supply uses rails on M1 and M2, straps on
M5, M6 and M7, and the mesh on M8 (east to west) and M9 (north to south).
The abstract obstructs M1 to M7 over the whole wired extent of the block,
which ends 2.16 um short of the east edge, where the block has nothing. On M8
it obstructs the straps only, and M9 holds the supply pins and no
obstruction. The parent therefore routes nothing over the block on M1 to M7.
Any wire of the parent on M8 or M9 over the block must keep clear of the
block's straps, except for its own ``VDD`` and ``VSS`` on M9, which join the
pins. The abstract declares no symmetry, and it was instantiated and checked
in R0 only.

Power
-----

.. list-table:: Power in the sustained workload at TT, run r33
   :header-rows: 1

   * - group
     - power
   * - clock network
     - 7.88 mW
   * - registers
     - 11.29 mW
   * - logic
     - 9.77 mW
   * - memory macros (estimate)
     - 46.85 mW
   * - leakage (included above)
     - 1.30 mW
   * - total
     - 75.78 mW

Of the total, 42.95 mW is internal power, 9.54 mW switching power and
1.30 mW leakage. The remaining 22.0 mW is the memory power that the
specification states (2 mW for each 256x32 and 5 mW for each 64x256 macro),
which sign-off adds to the macros' own Liberty power. Outside the memory
macros the block takes 28.94 mW, against 34.56 mW in release 1.1 (run r18,
81.37 mW in total); ``runs/r33_release.rst`` splits it by class and by unit.

Run r08, on the RTL before it was frozen, measured 78.5 mW in total, of which
46.8 mW were in the memory macros.

Estimates
---------

The fakeram views are characterized at the typical corner only, so every
figure that rests on them is an estimate:

- timing of every path from or to a memory macro, which the SDC derates at SS
  by 1.62 on delays and 1.54 on checks, and at FF by 0.65 on early delays
  (``constraints/common.sdc``);
- the power of the memory macros;
- the static IR drop, which takes 2 mW for each 256x32 macro and 5 mW for each
  64x256 macro.

The timing models do not depend on the memory views, since no port path
passes through a memory macro.
