r37: release 1.3 from a clean checkout, with the clock balancing mended
=========================================================================

Release 1.3's first layout, run r35, missed the specification's insertion
delay: ``scripts/check_clock.tcl`` read 352.2 ps at SS at
``u_setup_attr/cw_data[10]``, with nine more registers of ``u_setup_attr``
from 351.4 ps, and a skew of 66.8 ps (:doc:`r35_release`). Its layout had
also shared its build folder with a ``make`` of another commit. Run r37 is
one ``make`` of a clean checkout of e92c961, which mends the cause in the
tree stage; trial r36 judged the change on r35's placement first.

Cause
-----

The tree builder left one register, ``u_setup_attr/s2_base[12]``, on the
net of ``clkbuf_1_0__f_u_setup_attr/_3781__2``, a BUFx24 that also drives
three leaf buffers of about 120 ``u_setup_attr`` registers. It was the only
net of r35's tree with both a register and buffers on it. The leaf pass of
``balance_clock_tree`` (``flow/clock_tree.tcl``) keyed each part by the
driver of a register's net and judged it by the registers on that net alone,
so it took the BUFx24 for a leaf whose latest register was the early
``s2_base[12]``, and put a BUFx4 in front of it. That lifted the whole
subtree, the ``cw_data`` and ``s4_base`` registers among them, past every
other register. r35's tree log reads the registers at 262.0-343.5 ps before
the leaf passes and 281.3-359.5 ps after them (estimated, SS); on the
extracted final database they became the latest sinks at 352.2 ps.

Release 1.2's tree (r33, r34) read 346.0 ps at its latest sink, in
``u_issue``; whether its tree had such a net was not read, since its
databases were not kept.

Change
------

e92c961 changes ``balance_clock_tree``:

- each part's latest arrival counts every register below it, not only those
  on its own net (``clock_parts``);
- the registers that a buffer drives beside further buffers get a delay
  buffer of their own (``insert_register_delay``), where the buffer as a
  whole cannot be lifted;
- a part below another part that is lifted whole in the same pass is left
  alone;
- a delay buffer whose part still ends past the reference once the pass is
  timed is taken out again (``remove_clock_delay``).

Trial r36
---------

``flow/cts.tcl`` on r35's placement (``3_3_place.odb`` of r35), 4 threads,
in a scratch copy. With the first and last of the changes only, the
registers went from 262.0-343.5 ps to 295.2-343.5 ps after balancing: the
latest stayed put, and the earliest was ``s2_base[12]``, which no part
could lift. With all four changes (e92c961), 171 delay buffers took them to
306.8-343.5 ps, and ``scripts/check_clock.tcl`` on the tree database read
343.5 ps latest and 36.4 ps of skew (estimated parasitics, SS). Setup after
the stage's repair was +0.1 ps at SS and hold +5.0 ps at FF, as in r35.
Trial r36 stopped at the tree stage.

Build
-----

Run r37 was made in ``r37_clean``, a fresh clone of e92c961 beside the
locked files, with an empty build folder, at 10 threads on 2026-12-24:

- ``make handoff THREADS=10`` of e92c961, 03:05 to 05:11 UTC: synthesis (the
  netlist equals r35's but for the clone's path in the ``src`` attributes),
  floorplan to placement, the tree, global and detailed route (0
  violations), the ECO and its route (0 violations) and the ECO's
  extraction. It stopped in the threshold swap stage: the ECO's hold repair,
  on estimates of the nets that it reroutes, had left
  ``u_coef_store/g_bank[0].g_field[0].u_sram/u_macro/wd_in[0]`` at -1.1 ps
  of hold at FF after its route (a flop, an INVx1 and a BUFx2 into the
  memory pin, no delay cell), and the stage stops on a hold miss that no
  swap of its own explains;
- 93bd410 changes only ``flow/eco_swap.tcl``: such a miss now has the data
  cell nearest its start whose setup paths keep the 5 ps margin swapped to
  a slower flavour of the same footprint. The clone was moved to 93bd410,
  and ``make handoff THREADS=10``, 05:24 to 05:43, redid the threshold swap
  stage and everything after it, since the stages hash their inputs'
  content and no earlier stage reads that file. It slowed one cell
  (``u_coef_store/g_bank[0].g_field[0].u_sram/place3443``, BUFx2 from LVT
  to RVT), which took hold at FF from -1.1 to +1.4 ps, and swapped no cell
  to SLVT, since setup at SS read +9.4 ps after the ECO's route. Every
  view's check passed;
- 910ee51 commits the views of this build (``make update-views``: the
  abstract is unchanged, the four models differ from r35's), and the clone
  was moved to it for the sign-off.

This is not one ``make signoff`` of one clean checkout: the stages up to the
ECO's extraction come from e92c961 and the rest from 93bd410, in the same
clone. Run r38 rebuilt the release commit, 9dad688, with one ``make
signoff`` from a clean checkout and found every database equal to r37's
(:doc:`r38_release`).

The tree stage's log reads the registers at 262.9-349.7 ps before
balancing and 309.7-348.5 ps after it, with 184 delay buffers (estimated,
SS); no net of the tree drives both registers and buffers after it. The
placement is not r35's (the tree builder's reference latest arrival was
349.7 ps against r35's 344.1 ps), although the netlist is the same; why was
not looked into. The ECO inserted 548 hold buffers (r35: 270), and the final
database has 1,995 hold buffers.

The layout picture (``scripts/layout_png.py`` on the final DEF):

.. image:: r37_route.png

Sign-off
--------

``make signoff THREADS=10 signoff_args=--release`` of 910ee51 in the same
clone, 05:46 to 06:41 UTC, redid nothing of the layout or the views. Its
sign-off step ended ``SIGNOFF PASS lonavala_tsi: 30 passed; not applicable:
frozen, antenna, levels, faults``, with the release bars: ``lock`` 3 of 3,
``rebuilt`` 5 of 5 (the abstract, both models and both early models),
``equiv`` 6 of 6, ``rtl`` 7 of 7, ``slack`` 36 of 36, ``clocks`` 16 of 16,
``drc`` 3 of 3, ``lvs`` 7 of 7, ``mutants`` 2 of 2 and ``record`` 19 of 19:
every main figure lies within 2% of ``runs/signoff.csv``, which r35 wrote
(setup 9.4 against 8.1 ps, hold 1.4 against 3.5 ps, power 75.57 against
75.71 mW, cell area 11,629 against 11,637 um2, wire length 498,435 against
506,224 um). The own checks gave 12 passed and 1 failed, so ``make`` exited
with status 2:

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

The clock check passes its insertion bar: the latest sink of ``clk`` is
``u_input/port_data[115]`` at 342.0 ps at SS (extracted, late derate), and
the latest registers of ``u_setup_attr`` are no longer the latest. It fails
its skew bar: the earliest sink is ``u_tile_scan/qy[6]`` at 286.0 ps, 56.0 ps
earlier, against the plan's 40 ps. The eight memory clock pins lie at 294.0
to 317.0 ps. The release is therefore not signed off; the skew stands in
``signoff/pending``.

.. list-table:: r37 against r35 (release 1.3's first layout) and r33 (release 1.2)
   :header-rows: 1

   * - figure
     - r33
     - r35
     - r37
   * - setup at SS, func
     - +1.5 ps
     - +8.1 ps (-10.6 ps before the threshold swap)
     - +9.4 ps (no cell swapped)
   * - hold at FF
     - +6.1 ps
     - +3.5 ps
     - +1.4 ps (-1.1 ps before one cell was slowed)
   * - insertion delay, skew (own check)
     - 346.0 ps, 59.9 ps
     - 352.2 ps, 66.8 ps
     - 342.0 ps, 56.0 ps
   * - sign-off clock skew, port-register skew
     - 53.3 ps, 28.2 ps
     - 60.4 ps, 38.4 ps
     - 47.5 ps, 24.8 ps
   * - sign-off mean arrival of clk at SS
     - not read here
     - 288.4 ps
     - 290.3 ps
   * - clock slew at TT
     - 46.9 ps
     - 50.8 ps
     - 58.1 ps
   * - lane and barycentric stage spread
     - 38.9 ps, 13.8 ps
     - 31.2 ps, 15.1 ps
     - 34.1 ps, 16.7 ps
   * - cells placed
     - 79,047
     - 78,077
     - 78,094
   * - hold buffers
     - 2,148
     - 1,957
     - 1,995
   * - power at TT in the workload, outside the macros
     - 28.94 mW
     - 28.87 mW
     - 28.73 mW (total 75.57 mW, leakage 1.29 mW)
   * - IR drop, worse rail
     - 1.33%
     - 1.28%
     - 1.26%
   * - SLVT share
     - 22.3%
     - 21.5%
     - 21.4%

The clock slew at TT rose to
58.1 ps, at ``u_setup_attr/s1_big[0][20]``, 1.9 ps under the limit; why
was not looked into.

Views and models
----------------

``scripts/check_model.tcl`` on r37's views, each early model read as the
minimum library, passes at both corners; the worst model-over-block figure
on a judged path is +0.8 ps (SS, early output). ``make handoff`` reads
``clk`` at SS at 276.5 to 332.5 ps without a driving cell on the clock pin,
with a mean arrival for the port budgets of 281.9 ps
(``doc/integration.rst``, Clocks).

CI
--

``.ci/run`` in a fresh clone of e92c961 with an empty HOME, at 2 + 3
threads beside r37's detailed route: 7 passed in 1,400 s.

``.ci/run`` in a fresh clone of 244c4ee with an empty HOME, alone on the
machine at the default 6 + 8 threads: 7 passed in 1,362 s (22.7 minutes);
the flow lane took 1,286 s and the mutants 1,015 s.
