r38: release 1.3 rebuilt by one make signoff of a clean checkout
=================================================================

Run r37 made release 1.3's layout and views in one clone, but over three
commits: its stages up to the ECO's extraction come from e92c961, the
threshold swap and the stages after it from 93bd410, and its sign-off from
910ee51 (:doc:`r37_release`). Run r38 rebuilds the release commit, 9dad688,
with one command from a clean checkout, as the specification asks of
``make signoff``.

Build
-----

A fresh clone of 9dad688, with an empty build
folder, at the same path as r37's clone and with a build folder at the same
path as r37's, on 2026-12-24:

.. code-block:: text

   make signoff THREADS=10 signoff_args=--release

It ran from 07:29 to 10:35 UTC, with nothing else on the machine: synthesis
to the final database 07:29 to 09:27 (placement done 07:50, tree 08:06,
global route 08:13, detailed route 08:45, ECO and its route 09:22, threshold
swap 09:25), the views 09:27 to 09:38, and the sign-off step and the own
checks from 09:38 to 10:35.

Every database of the flow equals r37's byte for byte, compared with
``cmp``: ``1_synth.v``, each stage's ``.odb`` from ``2_1_floorplan.odb`` to
``6_final.odb``, ``5_3_eco_changes.txt`` and ``6_final.def``, and among
the views the abstract, the netlist, the four models and the SDC files. The
SPEF files differ only in their ``*DATE`` line (four lines of ``diff``), and
the GDS files only in the time stamps of their BGNLIB record and 207 BGNSTR
records, compared record by record by a few lines of Python that are not
kept in the repository (13,805,919 records in each). So the
figures of :doc:`r37_release` hold for r38, and the views that 910ee51
committed are those of this build.

Sign-off
--------

The sign-off step, ``signoff run signoff/lonavala_tsi.toml -j 10 --out
build/signoff/lonavala_tsi --release``, ended ``SIGNOFF PASS lonavala_tsi:
30 passed; not applicable: frozen, antenna, levels, faults``, with the
release bars: ``lock`` 3 of 3, ``rebuilt`` 5 of 5 (the abstract, both
models and both early models against ``views/``), ``rtl`` 7 of 7, ``drc``
3 of 3, ``mutants`` 2 of 2 and ``record`` 19 of 19 against
``runs/signoff.csv``. Its ``report.json`` holds 96 figures; 95 equal r37's
release run, and the one that differs is the RTL simulation's run time
(1.501 s against 1.646 s).

The own checks gave the same result as r37's, 12 passed and 1 failed, so
``make`` exited with status 2:

.. code-block:: text

   handoff       PASS
   signoff       PASS   SIGNOFF PASS lonavala_tsi: 30 passed
   scan_shift    PASS   24 passed, 0 failed chains
   xcheck        PASS   267 samples, 0 unknown
   clock         FAIL   insertion delay 342.0 ps, skew 56.0 ps (target 40 ps)
   utilization   PASS   starting utilization 51.30%, placed utilization 56.10%
   vt            PASS   cells 78094: LVT 17975, RVT 43397, SLVT 16722 (21.4%)
   balance       PASS   lane spread 34.1 ps, bary spread 16.7 ps
   fanout        PASS   largest register fan-out into lane: 28, largest register fan-out into bary: 24
   hold_buffers  PASS   1995 of 506476 instances
   unloaded      PASS   without a load: 0, of them listed 0
   throughput    PASS   250 fragments per 1000 cycles, 275.0 M fragments/s at 1.1 GHz (at least 250 per 1000 cycles)
   latency       PASS   11 to 11 cycles over the bench runs (at most 14, identical for every quad)
   12 passed, 1 failed

Release 1.3 is therefore not signed off: the sign-off command passes, and
the project's clock check fails on the plan's skew target, 56.0 ps against
40 ps (``signoff/pending``). The insertion delay, 342.0 ps, meets its 350 ps.
