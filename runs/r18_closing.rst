r18: the release run of 1.1
===========================

Run r18 is ``make signoff THREADS=10 signoff_args=--record`` in a fresh clone
of 35f3831 with an empty build folder, started at 13:06 UTC on 2026-12-21.
Its first placement gave a lane spread of 40.3 ps and a barycentric spread
of 123.1 ps, so the run was stopped in the clock tree stage and the
barycentric unit was given a setup floor of its own (a78aa79). The place
stage was run again at 13:46 and gave a barycentric spread of 72.4 ps, which
left too little margin for routing, and the run was stopped once more and
restarted with the floor at 125 ps (2b602cf) at 13:57. Each restart pulled
the new commit into the clone and ran the same command. The stage rules
compare the content of each stage's inputs, so synthesis, the floorplan,
scan replacement, the power grid, global placement and scan stitching were
kept from the first start, since none of their inputs differ between
35f3831 and 2b602cf, and every stage from placement on ran on the files of
2b602cf. A single uninterrupted command from a clean checkout of 2b602cf has
not been run.

Changes since r16
-----------------

* Lane (05507e7): the shifts by 1, 2, 4 and 8 of both alignment shifters
  follow the term routing in s3, and s4 shifts by 16, 32 and 64
  (:doc:`r17_lane_cut`).
* Cells without a load (05507e7, 35f3831): 397 in r16's final netlist by
  ``scripts/check_unloaded.tcl``, which is now an own check of
  ``make signoff``. The commits name each group and what took it off.
* Barycentric unit (35f3831): the fine leading-zero count reads its own
  copies of the top magnitude bits, and the prefix ORs are no longer kept.
* Flow (35f3831, a78aa79, 2b602cf): every setup repair from placement to the
  ECO lifts the lane's pipeline paths to 130 ps of slack and the barycentric
  unit's to 125 ps (``flow/stage_margin.tcl``).
* ``make signoff`` builds the hand-off views as one of its steps, so a failed
  view no longer stops the other checks, and the clock check fails on a skew
  over its 40 ps target.

Stage balance
-------------

``scripts/check_balance.tcl`` at SS on each database of the run, worst slack
per stage in ps. The synthesized netlist is timed without wires, the placed
ones with estimated wires and ideal clocks, the routed ones extracted with
the clock tree.

.. list-table:: Lane (worst of both lanes)
   :header-rows: 1

   * - database
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
     - spread
   * - synthesized
     - 311.1
     - 335.2
     - 268.9
     - 342.1
     - 327.6
     - 332.6
     - 359.5
     - 273.7
     - 90.6
   * - placed, first (no barycentric floor)
     - 140.5
     - 138.5
     - 152.4
     - 147.3
     - 176.9
     - 136.6
     - 170.1
     - 137.0
     - 40.3
   * - placed, floors 130 and 125 ps
     - 140.5
     - 138.5
     - 152.4
     - 147.3
     - 176.9
     - 136.6
     - 170.1
     - 137.0
     - 40.3
   * - routed, before the ECO
     - 145.1
     - 160.8
     - 158.2
     - 134.9
     - 164.6
     - 163.4
     - 162.4
     - 177.1
     - 42.2
   * - routed, after the ECO (own check)
     - 141.8
     - 166.0
     - 158.0
     - 138.3
     - 164.9
     - 157.9
     - 159.8
     - 178.6
     - 40.4

.. list-table:: Lane by lane, routed before the ECO
   :header-rows: 1

   * - lane
     - s1
     - s2
     - s3
     - s4
     - s5
     - s6
     - s7
     - s8
   * - 0
     - 151.6
     - 160.8
     - 159.5
     - 155.2
     - 190.5
     - 168.9
     - 162.4
     - 177.1
   * - 1
     - 145.1
     - 168.3
     - 158.2
     - 134.9
     - 164.6
     - 163.4
     - 185.0
     - 193.5

.. list-table:: Barycentric unit
   :header-rows: 1

   * - database
     - s1
     - s2
     - s3
     - s4
     - spread
   * - synthesized
     - 231.5
     - 299.7
     - 256.5
     - 280.8
     - 68.2
   * - placed, first (no floor)
     - 59.6
     - 128.3
     - 182.7
     - 114.6
     - 123.1
   * - placed, floor 110 ps
     - 110.3
     - 128.3
     - 182.7
     - 114.6
     - 72.4
   * - placed, floor 125 ps
     - 125.1
     - 128.3
     - 182.7
     - 125.2
     - 57.6
   * - routed, before the ECO
     - 133.9
     - 158.7
     - 146.9
     - 150.5
     - 24.8
   * - routed, after the ECO (own check)
     - 133.2
     - 156.9
     - 147.3
     - 150.7
     - 23.7

The cut alone did not decide the spread. On the synthesized netlist the lane
was spread over 90.6 ps, with s3 now among the slowest stages, and its first
placement was spread over only 40.3 ps because the lane floor lifted the
slowest paths of both lanes. In the barycentric unit the first placement put
stage 1 at 59.6 ps: its prefix ORs, no longer kept, had been mapped to
OR5x1 cells, and repair leaves a path alone while its slack is positive. A
floor of 110 ps took 41 resized cells and gave 72.4 ps of spread, and the
floor of 125 ps 66 cells and 57.6 ps.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - r16
     - r18
   * - synthesized cells
     - 86,260
     - 84,581
   * - starting utilization
     - 54.26%
     - 53.62%
   * - hold buffers at placement
     - 391
     - 407
   * - clock balancing
     - 199 delay buffers
     - 231 delay buffers, registers 314.4 to 349.1 ps (SS, estimated); SRAM
       pins 322.1 to 337.2 ps, no delay needed after balancing
   * - hold buffers at the tree
     - 3,486
     - 3,793
   * - global route
     - no overflow; 508 hold buffers
     - no overflow; 207 hold buffers; 146 cells resized for setup
   * - setup at the route stage (flow, func SS)
     - -14.2 ps before repair, +0.1 ps after
     - +0.3 ps before repair; -0.1 ps after it with the floors applied
       (5 cells resized)
   * - detailed route
     - 0 violations, 37.1 minutes at 8 threads
     - 0 violations, 30.8 minutes at 10 threads; 461,957 um
   * - extraction before the ECO (flow, four scenes)
     - setup +14.3 ps, hold -1.0 ps at FF
     - setup +3.9 ps, hold +0.2 ps at FF; every pipeline path above its floor
   * - ECO
     - 2 slew buffers, 191 hold buffers; 193 cells changed
     - 34 hold buffers, no setup repair needed; 203 cells changed
   * - ECO route (every net from the guides)
     - 0 violations, 41.2 minutes; 474,301 um
     - 0 violations, 34.3 minutes at 10 threads; 462,129 um, 879,060 vias
   * - flow timing after fill (extracted)
     - setup +12.0 ps at SS, hold +7.9 ps at FF
     - setup +8.2 ps at SS, hold +8.8 ps at FF (func), +9.6 ps (shift)

The flow reports slack with the floors applied once ``flow/stage_margin.tcl``
has been read, so its figures after a repair count a pipeline path below its
floor as negative.

Sign-off
--------

``signoff run signoff/lonavala_tsi.toml -j 10 --record`` inside
``make signoff`` ended SIGNOFF FAIL with 26 checks passed and two failed:

.. code-block:: none

   FAIL  rebuilt      1 of 3 items passed, 0 s
           fail views/lonavala_tsi_slow.lib: 1635 entries differ from build/handoff/lonavala_tsi_slow.lib ...
   FAIL  rtl          5 of 6 items passed, 2738 s
           fail registers: 684 of 11526 registers' next states differ from the RTL: g_lane[0].u_lane.s5_increment[0], ...
           note: 275 registers of the RTL have no partner: g_lane[1].u_lane.s4_sum[102], g_lane[0].u_lane.s4_sum[102], u_bary.s1_magnitude1[46], ...

``rebuilt`` compared the views of r16, still committed when the run
started, with the views that the run had just built. They were committed from
this run afterwards (0259380). ``rtl`` found registers of the RTL without a
flop of their own name. Against r16's netlist two groups are new: bits 47 to
33 of the barycentric magnitudes, which share their flops with the new copies
for the fine count (``s1_high``, ``s1_low``), and the sign bit of each
fragment value in ``sq_e1`` and ``sq_e2``, which shares its flop with bit 48
since 35f3831. With these two groups listed under ``[[retimed]]``, the check
passed on r18's build alone (``--only rtl``, 275 s): 7 of 7, with 36 of
36,562 compare points resting on random cycles, as in r16. The other groups
without a partner (``s4_sum[102]``, ``s6_base[9]`` and others) were absent
from r16's netlist too, where the check matched them.

Every other check passed:

.. list-table::
   :header-rows: 1

   * - check
     - r16
     - r18
   * - setup at SS (func, shift), TNS
     - +12.0 ps, +5,690 ps; 0
     - +8.2 ps (``u_bary/qw_retire`` to ``u_tile_scan/marker_count[0]``),
       +5,714 ps; 0
   * - setup at TT and FF (func)
     - +235.7 ps, +293.0 ps
     - +264.0 ps, +307.8 ps
   * - hold at FF (both modes)
     - +8.2 ps
     - +8.8 ps
   * - electrical
     - 0 pins over
     - 0 pins over; worst slew 0.3135 ns at FF on a ``scan_en`` leaf
   * - clocks
     - port-register skew 16.8 ps; clock slew 44.6 ps
     - port-register skew 10.8 ps (limit 45.5 ps); clock slew 59.25 ps at
       TT (limit 60 ps); sign-off's clock skew figure 40.3 ps
   * - IR drop
     - VDD 1.28% (8.97 mV), VSS 1.37% (9.56 mV)
     - VDD 1.21% (8.47 mV at ``clkbuf_balance_59``), VSS 1.29% (9.02 mV
       at ``clkbuf_memory_5``)
   * - DRC, LVS, routing
     - clean; LVS pass; 0 router violations
     - deck clean (258 rules); LVS pass; 0 router violations, 0 opens
   * - equiv
     - pass
     - pass (1,074 s)
   * - coverage
     - 99.61% of lines, 98.11% of branches
     - 99.62% of lines, 98.14% of branches
   * - mutants
     - 30 of 30, 19 of 20 (survivor 99)
     - 30 of 30, 19 of 20 (survivor 99)
   * - bench, gatesim
     - pass
     - pass; 250 fragments per 1000 cycles, latency 11 cycles
   * - power at TT (workload)
     - 81.75 mW; macros 46.8 mW (estimate), clock 9.5 mW
     - 81.37 mW; macros 46.8 mW (estimate), clock 9.6 mW, leakage 1.33 mW
   * - cells, cell area, wire
     - 88,973 cells; 12,464 um2; 474,301 um
     - 87,584 cells; 12,314 um2; 462,129 um
   * - synthesized cells, registers
     - 86,260; 11,580
     - 84,573; 11,579

Own checks
----------

The summary of ``make signoff``:

.. code-block:: none

   handoff       PASS   (views built, each view check passed)
   signoff       FAIL   SIGNOFF FAIL: 26 passed; failed: rtl, rebuilt
   scan_shift    PASS   24 passed, 0 failed chains
   xcheck        PASS   267 samples, 0 unknown
   clock         FAIL   insertion delay 336.2 ps, skew 44.7 ps (target 40 ps)
   utilization   PASS   starting utilization 53.62%, placed utilization 58.36%
   vt            PASS   cells 87584: LVT 18488, RVT 49056, SLVT 20040 (22.9%)
   balance       PASS   lane spread 40.4 ps, bary spread 23.7 ps
   fanout        PASS   lane: 27, bary: 22
   hold_buffers  PASS   4610 of 493949 instances
   unloaded      PASS   without a load: 0, of them listed 0
   throughput    PASS   250 fragments per 1000 cycles, 275.0 M fragments/s at 1.1 GHz (at least 250 per 1000 cycles)
   latency       PASS   11 to 11 cycles over the bench runs (at most 14, identical for every quad)
   11 passed, 2 failed

The clock check now fails on the skew as well as on the insertion delay: the
skew is 44.7 ps (291.5 ps at ``u_issue/entry[0][129]`` to 336.2 ps at
``u_tile_scan/row_value[2][11]``, 11,279 sinks), against 44.0 ps in r16,
and stays in ``signoff/pending``. The hold buffers of the final database are
4,610 (407 at placement, 3,793 at the tree, 207 at global route and 34 in the
ECO; r16: 4,576).

Release run
-----------

``signoff run signoff/lonavala_tsi.toml --release -j 14`` from the main
working copy on r18's build, with the views and ``runs/signoff.csv`` of r18
and the two ``[[retimed]]`` groups committed (0259380), started at 17:15 UTC
and ended at 17:52 UTC:

.. code-block:: none

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  rtl          7 of 7 items passed, 2062 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lonavala_tsi: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1 is this build. CI on 181ea5e passed 7 of 7 in 1,760 s at 3 + 4
threads beside the release run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r16 (81754f9)
     - r18 (2b602cf)
   * - setup, SS, func / shift
     - +12.0 ps / +5,690 ps
     - +8.2 ps / +5,714 ps
   * - hold, FF, func / shift
     - +8.2 ps / +8.2 ps
     - +8.8 ps / +8.8 ps
   * - cells in the final database
     - 88,973
     - 87,584
   * - cells without a load
     - 397
     - 0
   * - hold buffers
     - 4,576
     - 4,610
   * - power at TT
     - 81.75 mW
     - 81.37 mW
   * - SLVT share
     - 22.4%
     - 22.9%
   * - insertion delay at SS
     - 333.4 ps
     - 336.2 ps
   * - skew at SS
     - 44.0 ps
     - 44.7 ps
   * - lane s1 to s8, routed
     - 161.7, 170.2, 265.8, 145.5, 170.4, 170.8, 129.6, 167.4 ps
     - 141.8, 166.0, 158.0, 138.3, 164.9, 157.9, 159.8, 178.6 ps
   * - lane spread
     - 136.1 ps
     - 40.4 ps
   * - barycentric s1 to s4, routed
     - 22.1, 55.4, 63.7, 84.9 ps
     - 133.2, 156.9, 147.3, 150.7 ps
   * - barycentric spread
     - 62.9 ps
     - 23.7 ps

What was not done
-----------------

* The run was restarted twice from placement, as described above, so no
  single uninterrupted ``make signoff`` of the release commit from a clean
  checkout has been run.
* The clock skew target of the plan (40 ps) is still missed.
* The effect of the stage floors on area, power and the final setup margin
  was not measured apart from that of the RTL changes.
