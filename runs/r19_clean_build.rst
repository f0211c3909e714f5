r19: release 1.1 rebuilt from a clean checkout
==============================================

Run r19 is ``make signoff THREADS=10 signoff_args=--record``, run once as one
command in a fresh clone of 317dd59, the commit of release 1.1, with an empty
build folder and the locked files copied beside the checkout. It started at
18:20 UTC on 2026-12-21 and ended at 21:30, after 3 hours 10 minutes, with
nothing stopped or restarted. Run r18 had built the same design in three
starts (see :doc:`r18_closing`), so this run shows that the committed files
alone rebuild release 1.1.

Result
------

The sign-off step ended ``SIGNOFF PASS lonavala_tsi: 29 passed; not
applicable: frozen, antenna, levels, faults, record``. ``lock`` and
``rebuilt`` passed 3 of 3 each and ``rtl`` 7 of 7. ``record`` is not
compared in a run with ``--record``, which writes the figures instead, and
the file it wrote is the committed ``runs/signoff.csv`` to the byte.

The own checks of ``scripts/signoff_all.sh`` gave 12 passed and 1 failed.
The failure is the clock check on the skew, which stands in
``signoff/pending``, so ``make`` exited with status 2 as it should.

.. code-block:: text

   handoff       PASS   (LEF, both models, GDS and the four SDC sessions)
   signoff       PASS   SIGNOFF PASS lonavala_tsi: 29 passed
   scan_shift    PASS   24 passed, 0 failed chains
   xcheck        PASS   267 samples, 0 unknown
   clock         FAIL   insertion delay 336.2 ps, skew 44.7 ps (target 40 ps)
   utilization   PASS   starting utilization 53.62%, placed utilization 58.36%
   vt            PASS   cells 87584: LVT 18488, RVT 49056, SLVT 20040 (22.9%)
   balance       PASS   lane spread 40.4 ps, bary spread 23.7 ps
   fanout        PASS   lane: 27, bary: 22
   hold_buffers  PASS   4610 of 493949 instances
   unloaded      PASS   without a load: 0, of them listed 0
   throughput    PASS   250 fragments per 1000 cycles, 275.0 M fragments/s at 1.1 GHz
   latency       PASS   11 to 11 cycles over the bench runs (at most 14, identical for every quad)
   12 passed, 1 failed

Comparison with r18
-------------------

Every database that r19 wrote was compared with r18's by checksum.

.. list-table::
   :header-rows: 1

   * - files
     - against r18
   * - floorplan, scan replacement, power grid, global placement, scan
       stitching, placement, clock tree, global route, route, ECO and final
       databases, final DEF
     - identical
   * - synthesized netlist
     - differs only in the ``src`` attributes, which name the folder of the
       clone
   * - SPEF
     - differs only in the ``*DATE`` line
   * - final GDS
     - same size, 1,206 bytes differ, all in the date fields of the library
       and structure headers
   * - hand-off LEF, SS and FF models, netlist and the four SDC files
     - identical, and the LEF and models are identical to ``views/``

Every figure of the sign-off record equals r18's: setup +8.2 ps at SS in func
mode, hold +8.8 ps at FF, 84,573 synthesized cells, 81.374 mW, IR drop 1.21%
(VDD) and 1.29% (VSS), clock slew 59.25 ps at TT and port-register skew
10.8 ps at SS. The stage slacks, the tables of :doc:`r18_closing` and the
run table's row of r18 therefore stand for r19 as well.

Time per stage
--------------

From the end times of the stage logs, at 10 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis
     - 4.4
   * - floorplan, scan replacement and power grid
     - 0.1
   * - global placement
     - 17.4
   * - scan stitching and placement
     - 3.7
   * - clock tree
     - 16.0
   * - global route
     - 8.4
   * - detailed route
     - 42.5
   * - extraction and timing ECO
     - 7.8
   * - ECO detailed route
     - 37.7
   * - fill, final reports and GDS
     - 4.6
   * - hand-off views, sign-off command and own checks
     - 48.0

Release run
-----------

``signoff run signoff/lonavala_tsi.toml --release -j 11 --out
build/signoff/release`` on r19's build, in the same clone, ended ``SIGNOFF
PASS lonavala_tsi: 30 passed; not applicable: frozen, antenna, levels,
faults`` after 35 minutes, with ``record`` at 19 of 19 and ``lock`` and
``rebuilt`` at 3 of 3.

What was not run
----------------

CI was not run beside r19. After it, ``.ci/run`` in a fresh clone of
186f92a, which changes only records and documents against 317dd59, passed
7 of 7 steps in 1,215 s alone on the machine at the default 6 + 8 threads.
