r14: the closing run
====================

Run r14 is one ``make signoff THREADS=8`` in a fresh clone with an empty
build folder, started at 18:25 UTC on commit b78051c. Commit 7dbf27f, which
adds the balancing of the clock tree (``flow/clock_tree.tcl`` and
``flow/cts.tcl``), was pulled into the clone at 19:30, while placement was
running and before the tree stage had started, so every stage ran on the
files of 7dbf27f. No stage was run by hand. The lock check is not applicable
in the clone, since the lock is compared only from the main working copy.

A second sign-off of the same routed database without the timing ECO
(``make signoff eco=0 handoff_target=``, run r14n) was started in another
clone at 21:43, so that every check but the ECO's timing could be read while
the ECO was routed.

.. list-table::
   :header-rows: 1

   * - stage
     - r13
     - r14
   * - synthesized cells, registers
     - 85,415, 11,574
     - 85,688 (with the 8 macros), 11,574
   * - starting utilization
     - 53.91%
     - 54.08%
   * - scan chains
     - 24, the longest 490
     - 24, the longest 490
   * - hold buffers at placement
     - 379
     - 381
   * - hold buffers at the tree
     - 3,175
     - 3,312
   * - clock balancing
     - none
     - 60 delay buffers; registers 281.6-331.2 ps before, 294.0-331.2 ps
       after (SS, estimated)
   * - clk registers at the end of the tree stage
     - 300.9-351.8 ps
     - 294.5-345.2 ps (``scripts/check_clock.tcl``, estimated)
   * - area after the tree
     - 17,617 um2 (58%)
     - 17,660 um2 (58%)
   * - global route
     - no overflow
     - no overflow; hold buffers 292
   * - setup at the route stage (flow, func SS)
     - +0.2 ps after repair
     - -18.4 ps before repair (43 endpoints), +0.7 ps after (33 cells
       resized, 21 pin swaps); hold func FF +3.6 ps
   * - detailed route
     - stopped in its third pass
     - 0 violations after 24,266 and 2,729 in the first two passes,
       68.5 minutes at 8 threads; 470,929 um, 886,375 vias; 0 antenna
       violations

Timing on the extraction of the routed database
------------------------------------------------

``flow/eco.tcl`` reads the SPEF of the routed database for the four scenes.

.. code-block:: text

   func_slow  setup -58.7 (tns -1999.9)  hold 11.2 (tns 0.0)
   func_fast  setup 237.9 (tns 0.0)  hold -1.0 (tns -1.0)
   shift_slow  setup 5740.5 (tns 0.0)  hold 25.9 (tns 0.0)
   shift_fast  setup 5815.4 (tns 0.0)  hold 2.9 (tns 0.0)

The setup misses are 52 endpoints on the scissor registers of
``u_setup_edge`` (``scissor_y_max[8]`` the worst), the same group that the
route stage repaired from -18.4 ps on its global route. The routed wires of
that group came out slower than the global route had estimated them. The ECO
resized 9 cells and swapped pins on 8, which took the worst setup slack to
+12.2 ps on the old wires, and inserted 175 hold buffers for a 10 ps margin.
It changed 182 cells and stripped 364 nets.

The ECO's router took the first attempt of ``flow/eco_route.sh``, which
routes every signal net again from the guides (87,964 nets), and finished
with 0 violations in 74.8 minutes at 8 threads (24,298 violations after the
first pass). No DRT-1231 stop occurred.

Sign-off before the ECO (r14n)
------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on r14n
   * - size, structure, placement, design, macros, grid, routing, corners,
       parasitics, constrained, sdc, clocks, exceptions, crossings, equiv,
       lvs, gatesim, bench, coverage, power
     - pass
   * - ir
     - VDD 1.22% (8.57 mV), VSS 1.29% (9.06 mV); the check fails only
       because its pending row was still listed
   * - drc
     - clean on 66 of 330 windows; the check fails only because its pending
       row was still listed
   * - slack
     - setup func SS -58.7 ps on 52 endpoints; hold func FF -7.3 ps and TT
       -2.8 ps on ``scan_in[8]`` to ``u_issue/entry[0][15]`` SI, the same in
       shift mode
   * - electrical
     - 57 pins over the 0.32 ns slew limit, up to 0.52 ns at SS and 0.58 ns
       at FF, all loads of ``u_setup_edge/net3337``
   * - rtl
     - 565 of 11,500 registers differ, through 242 RTL and 52 netlist
       registers without a partner

Of the own checks that ``make signoff`` runs after the sign-off command, only
the scan shift simulation ran on r14n (24 chains of 24 passed, 140 s): the
restart of r14's sign-off script with ``--record`` stopped r14n's script too,
since both had the same command line.

The slew misses and the setup miss have one cause. ``u_setup_edge/net3337``
is driven by a BUFx12f that placement added (``place3338``) and has 105
loads. In the flow's own analysis of the extraction the buffer's output slew
is 27 ps and the slew at its loads 519 ps, so the AND gates behind it take
263 ps:

.. code-block:: text

   105   90.6   27.0   37.4  893.3 v u_setup_edge/place3338/Y (BUFx12f_ASAP7_75t_SL)
     1    0.6   34.1  262.6 1156.0 v u_setup_edge/_16616_/Y (AND2x4_ASAP7_75t_SL)

The global route's estimate had this net within the limit at every stage,
and the ECO ran no electrical repair, so the repair was added to the ECO
(a09a7fb). On r14's extraction it inserted one buffer, after which the flow
found no slew or capacitance miss and no setup miss (func SS +12.2 ps before
the hold repair, 174 hold buffers). That ECO has not been routed or signed
off.

The hand-off views stopped ``make signoff`` after fill: ``write_timing_model``
needs a single scene, and ``flow/views.tcl`` had loaded both modes (STA-0103).
With each view session loading one mode and one corner (08f2544), the sign-off
script and ``make handoff`` were run on r14's final database as two
commands.

After the ECO
-------------

The sessions of ``flow/views.tcl`` time the final database with the SDC of
each mode and corner, written out for the hand-off, on the final extraction:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
   * - func, SS
     - -4.7 ps
     - +15.3 ps
   * - func, FF
     - +267.0 ps
     - +1.4 ps
   * - shift, SS
     - +5,687.9 ps
     - +27.7 ps
   * - shift, FF
     - +5,810.0 ps
     - -4.9 ps

The ECO had estimated +12.2 ps of setup and 10 ps of hold on the wires of the
routed database, and its router then routed every net again, which moved
these paths by up to 17 ps. The setup miss is the same path as before the
ECO, now to ``scissor_x_max[7]``, with 243.5 ps in the AND gate behind
``u_setup_edge/net3337``, whose slew the ECO left as it was because it had no
electrical repair. The shift-mode hold miss is a scan input again, ``scan_in[9]`` to the first
flop of its chain, ``u_issue/entry[0][2]`` (-4.9 ps at FF, with ``scan_in[7]``
and ``scan_in[8]`` at +1.6 and +3.3 ps), where the ECO's hold buffers had
been sized for 10 ps on the wires before the reroute.

The LEF check then failed on the abstract: the grid of 27d68a2 puts straps
over 62% of the block on M8, and the check allowed M8 obstructions over at
most half of it. The check now fails only on an M8 box larger than a tenth
of the block, which a copy of the abstract with an M8 blanket fails
(64f1fc9). The remaining view checks were then run with the commands of
``flow/handoff.mk``, since a ``make handoff`` in the clone would have rebuilt
the tree stage from later commits:

.. code-block:: text

   PASS: build/handoff/lonavala_tsi.lef reads beside the technology LEF and instantiates in a test top
   PASS: build/handoff/lonavala_tsi_slow.lib agrees with the block's own input paths within 2.0 ps and is not optimistic on its late output path
   PASS: build/handoff/lonavala_tsi_fast.lib agrees with the block's own input paths within 2.0 ps and is not optimistic on its late output path
   PASS: the netlist, SPEF and SDC of func at slow reproduce the block's worst slacks within 1.0 ps
   PASS: the netlist, SPEF and SDC of func at fast reproduce the block's worst slacks within 1.0 ps
   PASS: the netlist, SPEF and SDC of shift at slow reproduce the block's worst slacks within 1.0 ps
   PASS: the netlist, SPEF and SDC of shift at fast reproduce the block's worst slacks within 1.0 ps
   PASS: build/handoff/lonavala_tsi.gds holds lonavala_tsi with every cell's layout but the fakeram macros'

A ``make handoff`` started after that pull had begun the tree stage again
before it was stopped, and overwrote the tree stage's log of r14. The figures
of the tree stage in this record were read from that log before.

Sign-off after the ECO
----------------------

``scripts/signoff_all.sh`` with ``SIGNOFF_ARGS=--record``, started by hand on
the final database of r14, so that its figures replace those of r09 in
``runs/signoff.csv``:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 57 pins over; worst u_setup_edge/_22457_/B 0.4729 ns (at most 0.32)
         fail slew/func/FF: 68 pins over; worst u_setup_edge/_22457_/B 0.5262 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed
         fail hold/func/FF: -0.004695 ns (at least 0), scan_in[9] to u_issue/entry[0][2]$_DFFE_PP_/SI
         fail hold/shift/FF: -0.004695 ns (at least 0), scan_in[9] to u_issue/entry[0][2]$_DFFE_PP_/SI
         fail setup/func/SS: -0.004669 ns (at least 0), u_setup_attr/coef_drained[2]$_SDFFE_PP0P_/QN
              to u_setup_edge/scissor_x_max[7]$_DFFE_PP_/D; 7 of 23861 endpoints miss

Size, structure, crossings, design, equiv, LVS, bench, grid, placement,
coverage, macros, parasitics, corners, power, gatesim, routing, exceptions,
constrained, clocks, sdc, mutants and goals pass. ``ir``, ``drc`` and ``rtl``
pass their own items and fail only on their pending rows, which were still
listed: the verdict is SIGNOFF FAIL with 22 passed, failed rtl, ir, drc and
slack, open electrical. The ``rtl`` check passed here, while on r14n it found
565 of 11,500 registers differing through unpartnered registers; what makes
the two runs differ has not been read. ``--record`` wrote 17 figures to
``runs/signoff.csv`` (cell area 12,363 um2, power 81.2 mW, wire 470,920 um).

The own checks of the same script:

.. code-block:: text

   scan_shift    PASS   24 passed, 0 failed chains
   xcheck        PASS   267 samples, 0 unknown
   clock         PASS   insertion delay 265.1 ps, skew 66.2 ps (target 40 ps)
   utilization   PASS   starting utilization 54.08%, placed utilization 58.53%
   vt            PASS   cells 87880: LVT 17992, RVT 50123, SLVT 19765 (22.5%)
   balance       FAIL   lane spread 83.3 ps, bary spread 80.8 ps
   fanout        FAIL   lane: 33, bary: 32
   hold_buffers  PASS   4160 of 492787 instances
   throughput    PASS   250 fragments per 1000 cycles, 275.0 M fragments/s at 1.1 GHz
   latency       PASS   11 to 11 cycles over the bench runs (at most 14, identical for every quad)

The clock check's earliest sinks are the clock pins of two SRAMs of
coefficient bank 1 (199.0 ps) and its latest are ``u_bary`` registers
(265.1 ps). The model session of ``make handoff`` reads 264.4 to 313.1 ps
over the same sinks with the SDC's derates; the two figures have not been
reconciled. In the lane, s3 has 331.3 ps of slack and s1 248.0 ps; in the
barycentric unit, s4 has 206.1 ps and s3 125.2 ps. ``s3_sign_x`` of each lane
drives 33 sinks.
