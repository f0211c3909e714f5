r34: release 1.2 rebuilt from a clean checkout and signed off
==============================================================

Run r34 is ``make signoff THREADS=10 signoff_args=--release``, run once as
one command in a fresh clone of 2a6299d beside the locked files, with an
empty build folder. It started at 05:55 UTC on 2026-12-23 and ended at
08:55, after 3 hours 0 minutes, with nothing stopped or restarted; the
layout from synthesis to the final database took 2 hours 8 minutes.

2a6299d holds the flow, RTL and bench of 704e76c, which run r33 built
(:doc:`r33_release`), with r33's views in ``views/`` and its figures in
``runs/signoff.csv`` (56cef16); its later commit changes records and
documents only. The ``--release`` run that was started on r33's build at
05:17 did not end: the machine was replaced before its result was read, and
r33's build was lost with it. Run r34 therefore built release 1.2 again, and
its sign-off step is the release run: ``signoff run
signoff/lonavala_tsi.toml -j 10 --out build/signoff/lonavala_tsi
--release`` on r34's own build.

This machine is faster than r33's: r34's stages took 14 minutes for global
placement (r33: 27), 35 minutes 36 seconds for the detailed route (46 minutes
23 seconds) and 28 minutes 59 seconds for the ECO's route (58 minutes 17
seconds). The CI run of 2a6299d (``.ci/run`` in a fresh clone with an empty
HOME, at 2 + 3 threads beside r34's layout) passed 7 of 7 in 1,262 s.

Result
------

The sign-off step, the release run, ended ``SIGNOFF PASS lonavala_tsi: 30
passed; not applicable: frozen, antenna, levels, faults`` (08:12 to 08:51).
``lock`` and ``rebuilt`` passed 3 of 3 each, so the views that r34 built
equal r33's in ``views/``; ``rtl`` passed 7 of 7; ``record`` passed 19 of
19, so every figure that r34's sign-off recorded equals r33's in
``runs/signoff.csv``.

The own checks of ``scripts/signoff_all.sh`` gave 12 passed and 1 failed.
The failure is the clock check on the skew, which stands in
``signoff/pending``, so ``make`` exited with status 2.

.. code-block:: text

   handoff       PASS   (LEF, both models, GDS and the four SDC sessions)
   signoff       PASS   SIGNOFF PASS lonavala_tsi: 30 passed
   scan_shift    PASS   24 passed, 0 failed chains
   xcheck        PASS   267 samples, 0 unknown
   clock         FAIL   insertion delay 346.0 ps, skew 59.9 ps (target 40 ps)
   utilization   PASS   starting utilization 51.52%, placed utilization 56.38%
   vt            PASS   cells 79047: LVT 18206, RVT 43222, SLVT 17619 (22.3%)
   balance       PASS   lane spread 38.9 ps, bary spread 13.8 ps
   fanout        PASS   lane: 27, bary: 22
   hold_buffers  PASS   2148 of 504742 instances
   unloaded      PASS   without a load: 0, of them listed 0
   throughput    PASS   250 fragments per 1000 cycles, 275.0 M fragments/s at 1.1 GHz (at least 250 per 1000 cycles)
   latency       PASS   11 to 11 cycles over the bench runs (at most 14, identical for every quad)
   12 passed, 1 failed

Comparison with r33
-------------------

r33's databases were lost with its machine, so r34 is compared with r33 by
its figures, not by checksum. Every stage log figure that r33's record gives
is the same in r34: 16 stray registers regrouped and 1,588 hold buffers in
the tree stage (+0.1 ps setup at SS and +2.1 ps hold at FF after its
repair); 30 of 1,311 hold buffers removed at global routing; 0 violations
after 26 passes of the detailed route; in the ECO 58 buffers on 32 nets,
setup repaired at 7 endpoints, 22 of 1,505 hold buffers removed, 307 hold
buffers at 511 endpoints, 582 cells new, resized or moved and 1,199 nets
routed again, then 0 violations after 28 passes of its route in the first
attempt; at the final stage +1.5 ps setup at SS and +6.1 ps hold at FF in
func and +9.4 ps hold at FF in shift.

Sign-off's report (``build/signoff/lonavala_tsi/report.json``) gives the
figures of r33's record: setup +1.5 ps at SS in func (+206.7 ps at TT,
+269.3 ps at FF), +5,620.8 ps at SS in shift; hold +6.1 ps at FF, +14.6 ps at
TT and +23.2 ps at SS in both modes; 75.78 mW at TT in the workload (clock
7.88, registers 11.29, logic 9.77, macros 46.85 mW, leakage 1.30 mW); IR
drop 1.33% (9.33 mV) on the worse rail; 77,716 synthesized and 79,047
placed cells; 497.1 mm of wire; 0 router violations and the deck clean;
coverage 99.62% of lines and 98.14% of branches; mutants 30 of 30 and 19 of
20. The own checks give r33's figures too (above). The tables of
:doc:`r33_release` against release 1.1, power by class and unit and hold
buffers by class among them, therefore stand for r34, which was not split
again by ``scripts/power_breakdown.py`` or ``scripts/hold_classes.py``.

Time per stage
--------------

From the end times of the stage logs, at 10 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis to power grid
     - 05:59
     - starting utilization 51.52%
   * - global placement
     - 06:13
     - 14 minutes
   * - placement
     - 06:15
     -
   * - tree
     - 06:30
     - 1,588 hold buffers
   * - global route
     - 06:39
     - no overflow; 30 of 1,311 hold buffers removed
   * - detailed route
     - 07:22
     - 0 violations after 26 passes, 35 minutes 36 seconds
   * - ECO
     - 07:28
     - 582 cells new, resized or moved, 1,199 nets to route again
   * - ECO route
     - 08:00
     - 0 violations after 28 passes, 28 minutes 59 seconds, first attempt
   * - final
     - 08:04
     - +1.5 ps setup at SS, +6.1 ps hold at FF (flow's own report)
   * - hand-off views and their checks
     - 08:12
     - every view's check passed
   * - sign-off (``--release``)
     - 08:51
     - SIGNOFF PASS, 30 passed
   * - own checks
     - 08:55
     - 12 passed, 1 failed (clock skew, pending)
