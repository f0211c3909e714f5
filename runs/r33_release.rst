r33: release 1.2
================

Run r33 is one ``make signoff THREADS=10 signoff_args=--record`` of 704e76c
in a fresh clone beside the locked files, with an empty build folder, started
at 00:16 UTC on 2026-12-23 and ended at 05:27 (5 hours 11 minutes; the layout
from synthesis to the final database took 3 hours 35 minutes). Its flow is that of
dfdd119, whose later commits change records and documents only: r31's flow
(runs/r31_candidate.rst) with the hold buffer removal by database edits that
trial r32 ran on r31's databases (runs/r32_eco_trial.rst). The RTL and the
bench are those of release 1.1. The CI run of 704e76c (``.ci/run`` in a fresh
clone with an empty HOME, at 2 + 3 threads beside r33's layout) passed 7 of 7
in 2,400 s.

.. figure:: r33_route.png

   The routed and filled layout of r33 (``scripts/layout_png.py`` on its final
   DEF): cells by threshold flavour (LVT blue, RVT green, SLVT red), macros grey.

Stages
------

Up to the detailed route, every stage log of r33 gives the same figures as
r31's, which ran the same flow on the same thread count.

.. list-table:: r33 by stage (10 threads; times are the logs' last writes)
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis to power grid
     - 00:20
     - starting utilization 51.52%
   * - global placement
     - 00:47
     - 27 minutes
   * - placement
     - 00:52
     -
   * - tree
     - 01:22
     - 16 of 18 registers over 30 um from their leaf buffer regrouped;
       21 builder delay buffers removed; +0.1 ps setup at SS and +2.1 ps hold
       at FF after the stage's repair (flow estimate); 1,588 hold buffers
   * - global route
     - 01:35
     - no overflow; -69.8 ps at SS and -4.4 ps hold at FF before the stage's
       repair; 30 of the 1,311 hold buffers with 25 ps or more of slack
       removed
   * - detailed route
     - 02:34
     - 0 violations after 26 passes, 46 minutes 23 seconds; extracted
       (02:35): +2.0 ps setup at SS, -3.9 ps hold at FF (func), +3.9 ps
       (shift)
   * - ECO
     - 02:43
     - 58 buffers on 32 nets for 46 slew misses, setup repaired at 7
       endpoints, 22 of 1,505 hold buffers with 20 ps or more of slack
       removed, the hold repair's log line 307 buffers at 511 endpoints; 582
       cells new, resized or moved, 1,199 nets routed again
   * - ECO route
     - 03:46
     - every signal net routed again from the guides in the first attempt,
       0 violations after 28 passes, 58 minutes 17 seconds
   * - final
     - 03:51
     - +1.5 ps setup at SS and +6.1 ps hold at FF in func, +9.4 ps hold at
       FF in shift (flow's own report, extracted)

Sign-off
--------

The sign-off step of ``make signoff`` ran ``signoff run --record`` on r33's
build (04:10 to 05:17): **SIGNOFF FAIL**. 28 checks passed; failed: rebuilt only; frozen, antenna, levels, faults and
record not applicable (record is written, not compared, under ``--record``).
``rebuilt`` compared the views just built with those in ``views/``, which
were still release 1.1's: the abstract was equal, and both timing models
differed (1,802 and 1,731 entries, the area and every clock arc among them),
as they must for a new layout.

The views that this run built were then committed in ``views/``
(56cef16, with the ``runs/signoff.csv`` that ``--record`` wrote), and
``signoff run signoff/lonavala_tsi.toml --release -j 12 --out
build/signoff_release`` ran on the same build and that commit
(started at 05:17). It did not end: the machine was replaced before its
result was read, and r33's build was lost with it. Run r34 built 2a6299d
(56cef16 with this record) again from a clean checkout, with its sign-off
step under ``--release``, and signed release 1.2 off with every figure of
this record (:doc:`r34_release`).

Figures of the sign-off step (``build/signoff/lonavala_tsi/report.json``):

- slack: setup at SS +1.5 ps in func (``u_tile_scan/quad_value[2][22]`` to
  ``u_tile_scan/sq_mask[2]``), +206.7 ps at TT, +269.3 ps at FF; shift
  +5,621 ps at SS (``scan_in[20]`` to ``u_bary/qw_w1[81]``). Hold +6.1 ps at
  FF in both modes (``u_coef_store/g_bank[0].entry_data[0][21]`` to the
  macro's ``wd_in[21]``), +14.6 ps at TT and +23.2 ps at SS
  (``u_setup_edge/record_comp_m1[0]`` to ``u_setup_edge/c0_value[29]/SI``).
  No TNS: no endpoint is negative.
- clocks: clock slew at TT 46.9 ps at ``u_record_store/rr_rdata[254]``,
  0 of 11,576 pins over 60 ps; port skew 28.2 ps against 45.5 ps at SS;
  sign-off's clock skew figure 53.3 ps, latency 301.8 ps at SS.
- electrical: no slew or capacitance miss at any corner; worst slew at SS
  289.5 ps on ``u_tile_scan/right_step[0][40]/SI`` against 320 ps.
- power: 75.78 mW at TT in the workload: clock 7.88, registers 11.29, logic
  9.77, macros 46.85 mW; internal 42.95, switching 9.54, leakage 1.30 mW.
- ir: VDD 1.30% (9.08 mV), VSS 1.33% (9.33 mV), both in the row beside the
  south-east coefficient bank at x 174.8 um, y 43.5 to 43.7 um.
- drc: 258 rules, no marker beyond the stock rules; 0 router violations.
  lvs: 0 shorts, 0 of 79,985 nets open. equiv: 11,576 of 11,576 registers and
  244 of 244 outputs proved equal to the synthesised netlist.
- size: 77,716 synthesized cells (72,052 buffers and ties aside); 79,047
  placed cells; 11,576 registers.
- bench: 250 fragments per 1,000 cycles, latency 11 cycles, spread 0;
  coverage 99.62% of lines and 98.14% of branches; mutants 30 of 30 and
  19 of 20.

.. figure:: r33_ir_vdd.png

   VDD drop, sign-off of run r33 (``scripts/ir_map.py``)

.. figure:: r33_ir_vss.png

   VSS drop, the same run

Own checks of ``make signoff``
------------------------------

``scripts/signoff_all.sh`` ran the hand-off views and every own check after
the sign-off step (``build/signoff/own``); 11 steps passed and 2 failed:

- handoff: passed, with every view's own check (LEF in a test top, SS and FF
  models within 2.0 ps of the block's input paths and not optimistic on the
  late output path, GDS, netlist with SPEF and SDC in both modes at both
  corners within 1.0 ps).
- signoff: failed on ``rebuilt``, as above.
- scan_shift: 24 of 24 chains passed on the final netlist (23 chains of 489
  or 490 flops on ``clk``, 11,268 in all, and 308 on ``ring_clk``).
- xcheck: 267 samples, 0 unknown.
- clock: **failed** on the skew, 59.9 ps against the plan's 40 ps
  (signoff/pending); insertion delay 346.0 ps at ``u_issue/quad_w01[0][48]``,
  under 350 ps; earliest register 286.2 ps at
  ``u_issue/marker_comp_m1[3][3]``; the memory clock pins 308.2 to 332.0 ps.
- utilization: starting 51.52%, placed 56.38%.
- vt: 79,047 cells, 18,206 LVT, 43,222 RVT, 17,619 SLVT (22.3%).
- balance: lane spread 38.9 ps, barycentric spread 13.8 ps.
- fanout: 27 in the lane, 22 in the barycentric unit.
- hold_buffers: 2,148.
- unloaded: 0 of 79,055 cells with an output without a load.
- throughput and latency: 250 fragments per 1,000 cycles (275.0 M/s at
  1.1 GHz), 11 cycles in every bench run.

Timing models (``scripts/check_model.tcl`` in ``make handoff``): clock
arrivals at SS 276.6 to 336.5 ps on ``clk`` (mean for the port budgets
293.3 ps) and 114.2 to 138.3 ps on ``ring_clk``; at FF 176.5 to 223.0 ps and
73.9 to 87.3 ps. doc/integration.rst gives the model's slack against the
block's.

Against release 1.1
-------------------

r18's figures are those of release 1.1 (r19 rebuilt it byte for byte), from
runs/r22_power.rst and runs/r28_candidate.rst. Power is the sign-off power
check's per-cell table at TT in the workload
(``build/signoff/lonavala_tsi/power/instances.tsv``), split by
``scripts/power_breakdown.py`` with ``scripts/cell_classes.tcl`` and
``scripts/clock_units.tcl`` on the final database, register clock pins from
``scripts/power_estimate.tcl`` with ``CLOCK_PINS_ONLY=1``, the sign-off
activity and the final SPEF; hold buffers by ``scripts/hold_classes.py`` with
``scripts/hold_paths.tcl`` in the four scenes on the final database and SPEF
and ``scripts/hold_names.tcl`` on each stage's database. The memory macros'
estimate and the workload are those of release 1.1.

.. list-table:: Power outside the memory macros by class at TT in the workload: cells / mW
   :header-rows: 1

   * - class
     - r18 (release 1.1)
     - r33 (release 1.2)
   * - clock tree buffers
     - 900 / 9.566
     - 1,119 / 7.801
   * - clock gates (ICG)
     - 26 / 0.041
     - 58 / 0.078
   * - register clock pins
     - 11,579 registers / 9.847
     - 11,576 registers / 6.595
   * - register data
     - 4.965
     - 4.695
   * - combinational logic and other buffers
     - 70,469 / 9.877
     - 64,146 / 9.668
   * - hold buffers
     - 4,610 / 0.261
     - 2,148 / 0.100
   * - total outside the macros (target at most 31.10)
     - 34.558
     - **28.937** (-16.3%)
   * - sign-off groups: clock, registers, logic
     - 9.61, 14.81, 10.14
     - 7.88, 11.29, 9.77
   * - leakage outside the macros
     - not split
     - 0.268
   * - memory macros (estimate, unchanged)
     - 46.82
     - 46.85
   * - total with the macros
     - 81.37
     - 75.78

.. list-table:: Power outside the macros by unit, mW (clock tree shared by sinks)
   :header-rows: 1

   * - unit
     - r18
     - r33
   * - lane 0
     - 6.755
     - 6.908
   * - lane 1
     - 6.768
     - 6.927
   * - attribute setup
     - 3.431
     - 3.307
   * - edge setup
     - 3.017
     - 1.771
   * - issue
     - 3.059
     - 1.045
   * - clock trunk
     - 2.278
     - 2.314
   * - barycentric unit
     - 1.581
     - 1.481
   * - input
     - 1.170
     - 1.111
   * - record store (macros aside)
     - 1.157
     - 0.057
   * - tile scan
     - 1.151
     - 0.976
   * - coefficient store (macros aside)
     - 1.088
     - 0.256
   * - reciprocal setup
     - 0.992
     - 0.980
   * - ring node
     - 0.931
     - 0.620
   * - varying packer
     - 0.586
     - 0.315
   * - top level
     - 0.507
     - 0.781
   * - allocator
     - 0.087
     - 0.086

In r33 the clock tree, the register clock pins and the register data of each
unit are split as follows (mW): lane 1 1.092, 1.571, 1.240 and logic 3.023;
lane 0 1.096, 1.571, 1.208 and 3.029; attribute setup 0.544, 0.723, 0.839 and
1.187; edge setup 0.624, 0.687, 0.202 and 0.253; the barycentric unit 0.253,
0.304, 0.255 and 0.657. The two lanes take 13.835 mW, 48% of the power
outside the macros and 0.31 mW more than in r18; the largest drops are in
issue (-2.01 mW), edge setup (-1.25 mW), the record store (-1.10 mW) and the
coefficient store (-0.83 mW).


.. list-table:: Other figures
   :header-rows: 1

   * - figure
     - r18 (release 1.1)
     - r33 (release 1.2)
   * - cells, synthesized / final
     - 84,573 / 87,584
     - 77,716 / 79,047
   * - registers
     - 11,579
     - 11,576
   * - hold buffers in the final database (target at most 2,305)
     - 4,610 (BUFx2)
     - **2,148** (2,147 HB4xp67, 1 BUFx2)
   * - by class: functional / memory pins / scan between leaves / ports / scan in a leaf
     - 647 / 1,945 / 1,494 / 511 / 13
     - 839 / 686 / 431 / 187 / 5
   * - by stage: placement / tree / global route / ECO
     - 407 / 3,793 / 207 / 203
     - 0 / 1,536 / 109 / 503
   * - setup WNS / TNS at SS, func
     - +8.2 ps / 0
     - +1.5 ps / 0 (``u_tile_scan/quad_value[2][22]`` to ``u_tile_scan/sq_mask[2]``)
   * - setup WNS / TNS at SS, shift
     - +5,714 ps / 0
     - +5,621 ps / 0
   * - setup at TT / FF, func
     - +264.0 / +307.8 ps
     - +206.7 / +269.3 ps
   * - hold at FF, func / shift
     - +8.8 / +8.8 ps
     - +6.1 / +6.1 ps (``u_coef_store/g_bank[0].entry_data[0][21]`` to the macro's ``wd_in[21]``)
   * - hold at TT / SS
     - +16.3 / +25.9 ps
     - +14.6 / +23.2 ps
   * - lane stage slack s1..s8, worse lane (ps); spread
     - 141.8 166.0 158.0 138.3 164.9 157.9 159.8 178.6; 40.4
     - 184.7 167.7 148.3 153.1 181.9 163.5 149.1 187.2; **38.9**
   * - lane 0 / lane 1 stage slack s1..s8 (ps)
     - not recorded by lane
     - 187.1 180.0 148.3 165.7 205.7 184.3 149.1 190.0 / 184.7 167.7 178.0 153.1 181.9 163.5 206.2 187.2
   * - barycentric stage slack s1..s4 (ps); spread
     - 133.2 156.9 147.3 150.7; 23.7
     - 142.5 148.1 150.4 156.3; **13.8**
   * - insertion delay / skew (``scripts/check_clock.tcl``, SS)
     - 336.2 / 44.7 ps
     - 346.0 / 59.9 ps
   * - sign-off clock_skew / port skew at SS / clock slew at TT (limit 60 ps)
     - 40.3 / 10.8 / 59.25 ps
     - 53.3 / 28.2 / 46.9 ps
   * - memory clock pins (SS)
     - 294.8 to 310.0 ps
     - 308.2 to 332.0 ps
   * - SLVT share
     - 22.9%
     - 22.3% (17,619 of 79,047)
   * - IR drop VDD / VSS
     - 1.21% (8.47 mV) / 1.29% (9.02 mV)
     - 1.30% (9.08 mV) / 1.33% (9.33 mV)
   * - DRC deck / router violations
     - clean / 0
     - clean, 258 rules / 0
   * - LVS / equivalence
     - pass / pass
     - pass / pass
   * - throughput / latency
     - 250 per 1,000 cycles / 11 cycles
     - 250 per 1,000 cycles / 11 cycles, spread 0
   * - coverage lines / branches; mutants
     - 99.62% / 98.14%; 30 of 30, 19 of 20
     - 99.62% / 98.14%; 30 of 30, 19 of 20
   * - register fan-out, lane / barycentric unit
     - 27 / 22
     - 27 / 22
   * - cells without a load
     - 0
     - 0 of 79,055 cells with an output
   * - wire length
     - 462.1 mm
     - 497.1 mm
   * - starting / placed utilization
     - 53.62% / 58.36%
     - 51.52% / 56.38%

The hold counts by stage are the hold<N> names in each stage's database (a
name that the ECO removed and its repair gave again counts under the ECO).
Every hold buffer of r33 binds at FF, in func mode but for 48 at ports that
bind in shift mode.

Result
------

Release 1.2's targets are met: 28.937 mW outside the memory macros against at
most 31.10 mW (-16.3% from r18's 34.558 mW), 2,148 hold buffers against at
most 2,305, and 79,047 cells against fewer than 87,584; every target of 1.1
is held on the same die and pins, with the SDC unchanged. Up to the detailed
route the stage logs of r33 equal r31's, and the sign-off figures and own
measurements above equal those of trial r32 (runs/r32_eco_trial.rst), whose
ECO route ran at 14 threads against r33's 10.

Still open: the clock skew, 59.9 ps against the plan's 40 ps (release 1.1:
44.7 ps), which signoff/pending keeps, and a setup slack at SS of only
1.5 ps in func mode, which leaves a later change of the flow or of its thread
count little room.
