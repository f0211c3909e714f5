r16: the closing run
====================

Run r16 is one ``make signoff THREADS=8 signoff_args=--record`` in a fresh
clone of 81754f9 with an empty build folder, started at 02:15 UTC on
2026-12-21 and finished at 06:17 UTC. No stage was run by hand. At 05:00,
while the hand-off views were being built and before the sign-off step began,
commit 06a4480 was pulled into the clone. It changes only the README and
``signoff/pending``, whose slack and electrical rows would otherwise have
stood over checks that passed, so every stage ran on the files of 81754f9.
The lock check is not applicable in the clone, since the lock is compared only
from the main working copy.

Run r15, the same command on de609b4, was stopped at global placement after
16 minutes to take 81754f9. That commit fixes the clock and stage-balance
checks, which had timed every routed database without wire parasitics
(``extract_parasitics`` alone does not annotate the timing graph in this
OpenROAD; the extraction is now written to a SPEF and read back, and a probe
pin whose arrival does not move stops the check).

Changes since r14
-----------------

* Four copies of the lane's s3 x sign register (cd24b97), for its fan-out of
  33 in r14.
* 15 ps more hold uncertainty at the first flop of each scan chain in the
  flow's tree, global-route and ECO repairs (de609b4), since the ``scan_in``
  paths were the worst hold paths in r08, r14n and r14.
* SRAM clock delays set again after balancing (de609b4).
* Electrical repair on the routed extraction in the ECO (a09a7fb) and the
  balancing order of 48f9334, both routed for the first time.

.. list-table::
   :header-rows: 1

   * - stage
     - r14
     - r16
   * - synthesized cells, registers
     - 85,688, 11,574
     - 86,260, 11,580
   * - starting utilization
     - 54.08%
     - 54.26%
   * - hold buffers at placement
     - 381
     - 391
   * - clock balancing
     - 60 delay buffers before the SRAM clocks were hung
     - 199 delay buffers after; registers 282.0-349.5 ps before,
       312.7-350.0 ps after (SS, estimated); no SRAM delay needed afterwards
       (pins 324.2-333.1 ps against a median of 330.8 ps)
   * - hold buffers at the tree
     - 3,312
     - 3,486
   * - global route
     - no overflow; 292 hold buffers
     - no overflow; 508 hold buffers
   * - setup at the route stage (flow, func SS)
     - -18.4 ps before repair, +0.7 ps after
     - -14.2 ps before repair, +0.1 ps after (8 cells resized)
   * - detailed route
     - 0 violations, 68.5 minutes
     - 0 violations, 37.1 minutes
   * - extraction before the ECO (flow, four scenes)
     - setup -58.7 ps, hold -1.0 ps at FF
     - setup +14.3 ps, hold -1.0 ps at FF
   * - ECO
     - 175 hold buffers, no electrical repair
     - 2 buffers for one slew miss, 191 hold buffers; 193 cells changed,
       385 nets stripped
   * - ECO route (every net from the guides)
     - 0 violations, 74.8 minutes
     - 0 violations, 41.2 minutes; 474,301 um, 894,807 vias
   * - flow timing after fill (extracted)
     - not recorded
     - setup +12.0 ps at SS, hold +7.9 ps at FF in both modes

The machine of r16 routed in about half the time of r14's at the same thread
count.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS lonavala_tsi: 27 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r16
   * - setup, func
     - +12.0 ps at SS (``u_record_store/rr_rdata[232]`` to
       ``u_tile_scan/right_step[1][45]``), +235.7 ps at TT, +293.0 ps at FF
   * - hold
     - +8.2 ps at FF in both modes (``u_record_store/rr_rdata[184]`` to
       ``u_tile_scan/edge_b[0][1]``), +16.3 ps at TT, +22.4 ps at SS
   * - electrical
     - 0 pins over; worst slew 0.294 ns at FF on a ``scan_en`` leaf
   * - clocks
     - port-register skew 16.8 ps at SS (limit 45.5 ps); clock slew 44.6 ps
   * - IR drop
     - VDD 1.28% (8.97 mV), VSS 1.37% (9.56 mV), both at ``clkbuf_balance_56``
   * - DRC, LVS, routing
     - clean on 66 of 330 windows; LVS pass; 0 router violations, 0 opens
   * - rtl, equiv
     - pass; 36 of 36,379 compare points rest on random cycles
   * - power at TT
     - 81.8 mW, 46.8 mW of it in the macros (estimate), 9.5 mW in the clock
   * - bench, coverage, mutants, gatesim
     - pass; 99.61% of lines, 98.11% of branches; 30 of 30 and 19 of 20

The rtl check, which had found 565 differing registers on r14n and none on
r14, passed: 11,771 of 11,807 registers' next states proved equal to the RTL,
and 36 compare points rest on 64 random runs of 20,000 cycles. Why r14n
differed has not been read.

Release run
-----------

``signoff run signoff/lonavala_tsi.toml --release -j 14`` ran from the main
working copy at 06:18 UTC on r16's build folder, after the hand-off views of
r16 were committed in ``views/`` and named under ``[[rebuilt]]`` (091698e). It
ended SIGNOFF PASS with 30 checks passed in 2,485 s: lock, rebuilt (3 of 3
views equal to the build) and record (19 of 19 figures as in
``runs/signoff.csv``) passed besides the 27 of r16's own sign-off.

Own checks
----------

.. code-block:: text

   check         result figure
   signoff       PASS   SIGNOFF PASS lonavala_tsi: 27 passed
   scan_shift    PASS   24 passed, 0 failed chains
   xcheck        PASS   267 samples, 0 unknown
   clock         PASS   insertion delay 333.4 ps, skew 44.0 ps (target 40 ps)
   utilization   PASS   starting utilization 54.26%, placed utilization 58.86%
   vt            PASS   cells 88973: LVT 18294, RVT 50770, SLVT 19909 (22.4%)
   balance       FAIL   lane spread 136.1 ps, bary spread 62.9 ps
   fanout        PASS   lane: 26, bary: 32
   hold_buffers  PASS   4576 of 490387 instances
   throughput    PASS   250 fragments per 1000 cycles, 275.0 M fragments/s at 1.1 GHz
   latency       PASS   11 to 11 cycles over the bench runs

The clock check passes on insertion delay and reports the skew against the
plan's target, which it misses by 4.0 ps. Its earliest sink is a
``u_setup_edge`` register at 289.4 ps and its latest a ``u_tile_scan``
register at 333.4 ps. The model session of ``make handoff`` reads the same
44.0 ps (280.0 to 324.1 ps), so the two figures that did not agree in r14
now do: r14's 66.2 ps had been timed without wires.

The lane spread is measured with wires for the first time. Stage s3 keeps
265.8 ps of slack, s7 has 129.6 ps and the other stages 145.5 to 170.8 ps.
The s2 to s3 logic is short, and moving logic into it has missed three times
(r05, r12), so the item stays pending with this figure.

Placement trial p17
-------------------

A clone of 81754f9 with the dead-cell change applied (the synthesis
attribute in place of the keep on kept registers' Q wires, and the unread
bits removed from the RTL) was run through placement at 4 threads beside r16.

.. list-table::
   :header-rows: 1

   * - at placement
     - r16
     - p17
   * - cells in the synthesis report
     - 86,268
     - 85,573
   * - setup after repair (func SS, flow)
     - +2.3 ps
     - +19.8 ps
   * - lane spread, barycentric spread (estimated, ideal clocks)
     - 130.6 ps, 58.3 ps
     - 116.0 ps, 72.0 ps
   * - largest register fan-out, lane and barycentric
     - 26, 32
     - 27, 24
   * - SLVT share
     - 23.7%
     - 22.2%

The change has not been routed or signed off and is not in this commit.
