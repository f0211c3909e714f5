r28: second release candidate of 1.2 (not signed off)
=====================================================

Run r28 is one ``make signoff THREADS=10 signoff_args=--record`` of f3fe3c6
in a fresh clone beside the locked files, with an empty build folder, started
at 11:39 UTC on 2026-12-22 and ended at 14:09 (2 hours 30 minutes; the layout
from synthesis to the final database took 1 hour 46 minutes). No other run
shared the machine. Its flow is r26's (runs/r26_candidate.rst) with the
corrections made after r26: hold repaired only from the tree on, with 5 ps of
margin until the ECO (trial r27, runs/r27_hold_margin.rst); the ECO repairs
setup with 10 ps of margin and slew and capacitance to 20% under their
limits; the scan swap stage removes cells without a load. The RTL and the
bench are those of release 1.1.

.. figure:: r28_route.png

   The routed and filled layout of r28 (``scripts/layout_png.py`` on its final
   DEF): cells by threshold flavour (LVT blue, RVT green, SLVT red), macros grey.

Stages
------

.. list-table:: r28 by stage (10 threads, alone on the machine; times are the logs' last writes)
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis to power grid
     - 11:42
     - 11,576 flip-flops, 77,716 cells
   * - global placement
     - 11:53
     -
   * - placement
     - 11:55
     - starting utilization 51.52%
   * - tree
     - 12:10
     - registers 301.3 to 366.9 ps at SS after balancing (estimated; r26
       308.9 to 362.9 ps), 286 balancing buffers; -1.3 ps setup at SS and
       +4.5 ps hold at FF after the stage's repair (flow estimate)
   * - global route
     - 12:16
     - no overflow; -9.4 ps at SS and -33.2 ps hold at FF before the stage's
       repair, +0.006 ns after its setup repair
   * - detailed route
     - 12:48
     - 0 violations; -11.2 ps at SS and +0.1 ps at FF extracted
   * - ECO
     - 12:53
     - 43 buffers on 25 nets for 32 slew misses, 7 cells resized, hold
       repaired at 620 endpoints; 656 cells new, resized or moved, 1,312 nets
       routed again
   * - ECO route
     - 13:22
     - 0 violations
   * - final
     - 13:25
     - +3.8 ps at SS, +7.0 ps at FF (extracted)

Sign-off
--------

The sign-off step ran ``signoff run --record`` on r28's build: **SIGNOFF
FAIL**, 27 checks passed; failed: clocks and rebuilt; frozen, antenna,
levels, faults and record not applicable (record is written, not compared,
under ``--record``).

- clocks: the clock slew at TT is 81.7 ps against 60 ps at
  ``u_setup_edge/vertex_x[2][1]`` and 5 of 11,576 clock pins are over it,
  in both modes. Port skew passed (37.0 ps against 45.5 ps at SS).
- rebuilt: the new abstract equals the committed one; both timing models
  differ from release 1.1's, as every port path's clock moved (the views of
  a release are committed only after its run passes).
- slack passed: setup at SS +3.8 ps in func (``u_record_store/rr_rdata[182]``
  to ``u_tile_scan/right_step[2][42]``) and +5,623 ps in shift; hold at FF
  +7.0 ps in both modes (``u_coef_store/g_bank[0].entry_data[0][21]`` to the
  macro's ``wd_in[21]``); +13.6 ps at SS and TT.
- electrical passed: no slew or capacitance miss at any corner (worst slew at
  SS 293.9 ps on ``u_issue/lane_wpair_b[61]/SI``, against 320 ps; r26 had 12
  misses).
- passed: lock, size, structure, placement, crossings, design, grid, lvs,
  equiv, parasitics, corners, bench, macros, power, coverage, mutants, rtl,
  routing, gatesim, drc, ir, sdc, constrained, exceptions, goals and the
  hand-off views' own checks.

Own checks: scan shift 24 of 24 chains, four-state reset (267 samples, 0
unknown), utilization, Vt mix, stage balance, fan-out, cells without a load
(0 of 79,382 cells with an output), throughput and latency passed. The clock
check failed: insertion delay 354.9 ps against 350 ps, skew 66.7 ps against
40 ps. The hold buffer count passed its own check, which counts; it is over
the target below.

Against release 1.1
-------------------

r18's figures are those of release 1.1 (r19 rebuilt it byte for byte); r26's
are from its record. Power is the sign-off power check's per-cell table at TT
in the workload (``build/signoff/lonavala_tsi/power/instances.tsv``), split by
``scripts/power_breakdown.py`` with ``scripts/cell_classes.tcl`` and
``scripts/clock_units.tcl`` on the final database, register clock pins from
``scripts/power_estimate.tcl`` with ``CLOCK_PINS_ONLY=1``, the sign-off
activity and the final SPEF; hold buffers by ``scripts/hold_classes.py`` with
``scripts/hold_paths.tcl`` in the four scenes on the final database and SPEF
and ``scripts/hold_names.tcl`` on each stage's database.

.. list-table:: Power outside the memory macros by class, mW
   :header-rows: 1

   * - class
     - r18
     - r26
     - r28
   * - clock tree buffers
     - 9.566
     - 7.821
     - 7.855
   * - clock gates
     - 0.041
     - 0.078
     - 0.078
   * - register clock pins
     - 9.847
     - 6.595
     - 6.596
   * - register data
     - 4.965
     - 4.686
     - 4.682
   * - logic and other buffers
     - 9.877
     - 9.634
     - 9.669
   * - hold buffers
     - 0.261
     - 0.104
     - 0.096
   * - total (target at most 31.10)
     - 34.558
     - 28.918 (-16.3%)
     - 28.976 (-16.2%)
   * - sign-off groups: clock, registers, logic
     - 9.61, 14.81, 10.14
     - 7.90, 11.28, 9.74
     - 7.93, 11.28, 9.76
   * - leakage outside the macros
     - not split
     - not split
     - 0.267
   * - memory macros (estimate, unchanged)
     - 46.82
     - 46.85
     - 46.85
   * - total with the macros
     - 81.37
     - 75.76
     - 75.82

.. list-table:: Power outside the macros by unit, mW (clock tree shared by sinks)
   :header-rows: 1

   * - unit
     - r18
     - r26
     - r28
   * - lane 0 / lane 1
     - 6.755 / 6.768
     - 6.916 / 6.915
     - 6.899 / 6.924
   * - attribute setup
     - 3.431
     - 3.286
     - 3.303
   * - edge setup
     - 3.017
     - 1.774
     - 1.775
   * - issue
     - 3.059
     - 1.034
     - 1.047
   * - clock trunk
     - 2.278
     - 2.328
     - 2.365
   * - barycentric unit
     - 1.581
     - 1.486
     - 1.480
   * - input
     - 1.170
     - 1.113
     - 1.104
   * - record store (macros aside)
     - 1.157
     - 0.057
     - 0.057
   * - tile scan
     - 1.151
     - 0.979
     - 0.977
   * - coefficient store (macros aside)
     - 1.088
     - 0.256
     - 0.255
   * - reciprocal setup
     - 0.992
     - 0.987
     - 0.983
   * - ring node
     - 0.931
     - 0.625
     - 0.620
   * - varying packer
     - 0.586
     - 0.312
     - 0.314
   * - top level
     - 0.507
     - 0.767
     - 0.787
   * - allocator
     - 0.087
     - 0.084
     - 0.085

.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - r18
     - r26
     - r28
   * - cells, synthesized / final
     - 84,573 / 87,584
     - 77,716 / 79,269
     - 77,716 / 79,374
   * - hold buffers in the final database (target at most 2,305)
     - 4,610 (BUFx2)
     - 2,398
     - 2,440 (2,435 HB4xp67, 5 BUFx2)
   * - by class: memory pins / functional / scan between leaves / ports / scan in a leaf
     - 1,945 / 647 / 1,494 / 511 / 13
     - 778 / 971 / 441 / 202 / 6
     - 909 / 917 / 416 / 189 / 9
   * - by stage: placement / tree / global route / ECO
     - 407 / 3,793 / 207 / 203
     - 420 / 1,680 / 163 / 135
     - 0 / 1,736 / 104 / 600
   * - setup at SS, func / shift
     - +8.2 / +5,714 ps
     - -3.7 / +5,597 ps
     - +3.8 / +5,623 ps; TNS 0
   * - hold at FF, both modes
     - +8.8 ps
     - +5.0 ps
     - +7.0 ps
   * - lane stage slack s1..s8 (ps), spread
     - 141.8 166.0 158.0 138.3 164.9 157.9 159.8 178.6; 40.4
     - 133.8 163.2 152.8 151.4 191.4 158.8 159.6 168.8; 57.7
     - 187.3 174.5 170.9 151.5 170.6 169.6 134.9 200.1; 65.1
   * - barycentric stage slack s1..s4 (ps), spread
     - 133.2 156.9 147.3 150.7; 23.7
     - 139.5 142.2 137.3 148.4; 11.1
     - 131.7 145.7 157.6 152.4; 25.9
   * - insertion delay / skew (``scripts/check_clock.tcl``, SS)
     - 336.2 / 44.7 ps
     - 348.8 / 67.3 ps
     - **354.9** / 66.7 ps
   * - sign-off clock_skew / clock slew at TT (limit 60 ps)
     - 40.3 / 59.25 ps
     - 60.5 / 56.8 ps
     - 60.6 / **81.7 ps**
   * - SLVT share
     - 22.9%
     - 22.2%
     - 22.2% (17,594 of 79,374)
   * - IR drop VDD / VSS
     - 1.21% (8.47 mV) / 1.29% (9.02 mV)
     - 1.23% (8.61 mV) / 1.30% (9.09 mV)
     - 1.35% (9.47 mV) / 1.33% (9.29 mV)
   * - DRC deck / router violations
     - clean / 0
     - clean / 0
     - clean / 0
   * - throughput / latency
     - 250 per 1,000 cycles / 11 cycles
     - 250 per 1,000 cycles / 11 cycles
     - 250 per 1,000 cycles / 11 cycles
   * - wire length
     - 462.1 mm
     - 503.5 mm
     - 497.9 mm
   * - placed utilization
     - 58.36%
     - 56%
     - 56.49%

The hold counts by stage are the hold<N> names in each stage's database. The
repair's own log lines give fewer (717 at the tree, 104 at global routing
and 80 in the ECO), as in r18, whose ECO log gave 34 for 203.

Causes
------

- Clock slew at TT: the builder put three registers of edge setup,
  ``vertex_x[0..2][1]`` at x = 79.7 um, in the leaf cluster
  ``clknet_leaf_4_u_setup_edge/_11373__1`` whose BUFx24 stands at
  x = 135.6 um, with 27 other registers between x = 118 and 153 um. The
  three were already there at placement and were put in that leaf by the
  tree stage itself, so the cluster spans about 73 um in x against the
  builder's ``-sink_clustering_max_diameter 60``. r26's tree, from a
  netlist with 43 more inverters, had no such leaf (56.8 ps). No stage of the
  flow and no own check measures the clock slew at TT against 60 ps (the flow
  times SS and FF, with the 320 ps limit of the libraries), so the miss was
  first seen by sign-off. Not yet corrected.
- Insertion delay: the latest registers, 354.4 to 354.9 ps, are lane 1's
  first stages behind the lane gate (``s1_term_sign``, ``s1_base_significand``);
  the tree stage estimated 366.9 ps for the latest register after balancing
  (r26: 362.9 ps estimated, 348.8 ps extracted). The gated subtrees sit two or
  three buffer levels below the free registers, and the balancing lifts the
  rest towards them, so the insertion delay follows the deepest gated branch.
  Not yet corrected.
- Hold buffers: 2,440, 135 over the target. 1,736 come from the tree stage
  and 600 from the ECO (r27's ECO added 469 on r26's database). Of the 2,440,
  1,902 carry 30 ps or more of hold slack in their worst scene now (665 of the
  917 functional, 732 of the 909 at memory pins), so most were inserted for
  misses that later stages did not keep, and a removal pass before the ECO's
  repair has room. Not yet corrected.
- Setup, slew and cells without a load, r26's failures, are met.

The power target is met by 2.12 mW. Release 1.2 needs a tree whose leaves
keep their sinks within the cluster diameter, an insertion delay under
350 ps, fewer hold buffers, and then one uninterrupted ``make signoff`` of that
flow; none of these was run in this record.
