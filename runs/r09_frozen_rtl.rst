r09: the frozen RTL to GDS
==========================

Run r09 took the frozen RTL (a869661, with the stage 1 block shift of the
barycentric unit) through the flow in a clone of the repository whose design,
constraint, flow and sign-off files equal those of 6bb41fe except
``flow/pdn.tcl``, which is the earlier grid of r08 (before c9a9513), and
``scripts/ci.sh``. It reused the synthesis and placement made for the stage balance check,
at 4 threads, and ran the clock tree and routing at 8 threads.

The timing ECO stopped twice in its detailed route with DRT-1231, a pin with
no access point on a net the ECO had not touched: first on
``u_ring_node/core_copy_culled[9]`` (SE) after 27 hold buffers and 2,609
nets routed again, then, with only new and resized cells free to move and the
nets of their neighbours routed again, on ``u_issue/offer_comp_m1[1]`` (SI)
after 10,344 nets and three passes (833 violations left). The routed database
then went to fill unchanged (``make views eco=0``). Before the ECO the flow's
own extraction gave setup +1.6 ps at SS and hold +1.9 ps at FF with the flow
SDC.

.. list-table::
   :header-rows: 1

   * - figure
     - r08 (fdecf98)
     - r09 (a869661)
   * - synthesized cells
     - 85,469
     - 85,415
   * - starting utilization
     - 54.03%
     - 54.05%
   * - hold buffers at the tree
     - 5,982
     - 5,638
   * - detailed route
     - 7 passes, 33 min, 474,587 um
     - 5 passes, 20 min, 476,778 um
   * - insertion delay (extracted, SS)
     - 199.6 to 268.9 ps
     - 199.6 to 244.2 ps
   * - skew (target 40 ps)
     - 69.4 ps
     - 44.7 ps
   * - lane stage spread
     - 76.1 ps
     - 95.9 ps
   * - barycentric stage spread
     - 106.7 ps
     - 17.7 ps
   * - SLVT share
     - 21.6%
     - 21.8%
   * - largest register fan-out, lane and barycentric unit
     - 28, 22
     - 27, 32

.. code-block:: none

   lane s1 238.6  s2 267.8  s3 322.0  s4 263.3  s5 273.7  s6 239.4  s7 280.8  s8 226.1 ps
   lane spread 95.9 ps (window 80 ps)
   bary s1 224.2  s2 226.2  s3 209.5  s4 227.2 ps
   bary spread 17.7 ps (window 80 ps)

The block shift took the barycentric spread from 106.7 to 17.7 ps. The lane
RTL did not change, and its spread moved from 76.1 to 95.9 ps, with s3 the
stage with most slack in every run (300 and 322 ps). The next step for the
lane is to move work from s4 (pair compare and alignment) into s3, which only
finishes the product adds and routes the terms. The largest barycentric
fan-out is now 32, the limit itself, on ``s1_magnitude1[46]``, which feeds
the fine leading-zero count and the shifter in stage 2.

Sign-off
--------

``signoff run signoff/lonavala_tsi.toml --record`` in the clone ended
SIGNOFF FAIL with 22 checks passed. The structure and crossing entries added
after r08 pass, and hold now passes at FF (+1.9 ps), while setup misses by
4.4 ps at SS on 18 endpoints of the ``tri_valid`` input path, and the scan
enable tree has 31 SE pins over the 0.32 ns slew limit, led by the SE pins of
the clone ``u_bary/pipe_gate/gate_1`` (0.367 ns at FF). The grid fails IR
(VDD 10.48%, VSS 6.1% at 78.5 mW) and M6.W.2 (109 markers) as in r08, and
``rtl`` counts 2,961 of 11,426 registers as different or without a partner.
Mutants, coverage (100% of lines, 98.5% of branches), bench, gate-level
simulation, equivalence, crossings, LVS and routing pass.

.. code-block:: none

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   FAIL  electrical   7 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  slack        35 of 36 items passed
   PASS  corners      11 of 11 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  19 of 19 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   PASS  bench        14 of 14 items passed
   PASS  coverage     5 of 5 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  drc          3 of 4 items passed
   FAIL  rtl          4 of 6 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL lonavala_tsi (not signed off): 22 passed; failed: rtl, ir, drc, slack, electrical

The lock check (left out above) was not applicable: the run's checkout held no
locked copy of the specification's files, so nothing was compared.

The SE slew comes from the clock gate clones, whose SE pins join the scan
enable nets after placement's repair, so a repair of those nets after the
clones are made is the next step. The ``record`` check wrote the run's
figures to ``runs/signoff.csv``, which is committed.
