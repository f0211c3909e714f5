r20 and r21: a clock skew trim in the timing ECO, not landed
===========================================================

Release 1.1 misses the plan's skew target: the sinks of ``clk`` spread over
44.7 ps at SS against 40 ps (r18, rebuilt by r19). Runs r20 and r21 tried a
trim of the clock tree on the routed database. Both are ``make signoff``
restarted at the timing ECO on a copy of a build whose earlier stages were
kept: r20 on r18's build at 4 threads, last started at 20:02 UTC on
2026-12-21, and r21 on r19's build at 10 threads, started at 22:08. r18's
and r19's databases are identical up to the ECO, and so are r20's and r21's ECO and
ECO route databases, so the two runs are one result. The trim reached
36.0 ps, but it lifted each trimmed leaf by 20 to 26 ps where at most 9 ps
was needed, and it took most of the setup and hold margin, so it was not landed.

Cause
-----

``scripts/check_clock.tcl``'s timing of r18's final database (extracted, SS,
late derate) puts 51 of the 11,279 sinks between 291.5 and 296 ps and one
at 336.2 ps. Every sink more than 38 ps ahead of the latest belongs to one
of five leaves.

.. list-table:: Early leaves of r18, final database
   :header-rows: 1

   * - leaf net
     - sinks
     - arrival (ps)
   * - ``clknet_leaf_176_clk_regs`` (``u_issue/entry[0]``, coefficient bank 0)
     - 30
     - 291.5 to 294.8
   * - ``clknet_leaf_60_clk_regs`` (``u_record_store/rr_rdata``, ``u_tile_scan/diagonal``)
     - 30
     - 292.6 to 298.3
   * - ``clknet_memory_7`` (record store, high half)
     - 1
     - 294.8
   * - ``clknet_leaf_6_u_tile_scan/hand_clk_1``
     - 30
     - 294.2 to 300.7
   * - ``clknet_leaf_5_u_tile_scan/hand_clk_1``
     - 30
     - 294.3 to 310.7

The routed database before the ECO shows the same five leaves within 0.6 ps,
so the ECO's reroute did not move them. The tree stage balances ``clk`` on
placement estimates, and routing left these leaves early.

Trial
-----

Ahead of its repairs, the ECO put a BUFx2 in front of the driver of every
leaf of ``clk`` whose earliest sink was more than 36 ps ahead of the latest
sink, unless its latest sink would then come within 15 ps of the latest.
Clock nets that the ECO changes were estimated with M5 wires, as in the tree
stage. The first start of r20 built the buffers with database calls, and
``repair_design`` then stopped with ``EST-0104 inconsistent parasitics
state``, so the buffers were placed with ``insert_buffer``.

Nine leaves were trimmed, the five above and four whose earliest sinks lay
between 298.8 and 299.6 ps. A session that repeats the start of the ECO,
with the new nets estimated, moved the earliest sink from 290.9 to
300.0 ps. After the ECO
route the trimmed leaves had moved by 20 to 26 ps.

.. list-table:: Trimmed leaves, before the ECO and on r21's final database (ps)
   :header-rows: 1

   * - leaf net
     - before
     - after
   * - ``clknet_leaf_176_clk_regs``
     - 290.9 to 294.3
     - 314.4 to 318.0
   * - ``clknet_leaf_60_clk_regs``
     - 292.5 to 298.2
     - 317.4 to 322.3
   * - ``clknet_memory_7``
     - 294.3
     - 314.7
   * - ``clknet_leaf_6_u_tile_scan/hand_clk_1``
     - 294.5 to 300.3
     - 318.5 to 325.4
   * - ``clknet_leaf_5_u_tile_scan/hand_clk_1``
     - 294.5 to 311.0
     - 319.0 to 334.9
   * - ``clknet_leaf_7_lane_clk_5``
     - 299.4 to 302.5
     - 325.5 to 328.6
   * - ``clknet_leaf_64_clk_regs``
     - 299.6 to 304.6
     - 324.2 to 329.1
   * - ``clknet_leaf_167_clk_regs``
     - 298.8 to 301.5
     - 322.6 to 324.8
   * - ``clknet_leaf_166_clk_regs``
     - 299.1 to 301.6
     - 322.0 to 324.5

The last register of ``clknet_leaf_5_u_tile_scan/hand_clk_1`` ended 1.1 ps
under the latest sink, so the 15 ps guard held only because that leaf had
room. A BUFx2 that drives the input of a BUFx24 leaf buffer over a routed
wire lifts the leaf by 20 to 26 ps, and the guard had assumed less.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - r18 and r19 (release 1.1)
     - r21
   * - sinks of ``clk`` at SS (``scripts/check_clock.tcl``)
     - 291.5 to 336.2 ps, skew 44.7 ps
     - 300.0 to 336.0 ps, skew 36.0 ps
   * - setup, func, SS
     - +8.2 ps
     - +1.2 ps (``u_tile_scan/marker_count[0]``)
   * - hold, func, FF
     - +8.8 ps
     - +2.3 ps
   * - hold buffers added by the ECO
     - 34
     - 369
   * - ECO detailed route
     - 0 violations
     - 0 violations

The setup and hold figures of r21 come from OpenSTA on its final database
and SPEF, one corner and the functional constraints a session. r21's
sign-off step passed ``slack`` (36 of 36), ``electrical``, ``parasitics``,
``corners``, ``crossings``, ``lvs``, ``grid``, ``design``, ``structure``,
``placement`` and ``size``, and failed ``rebuilt`` on both timing models,
whose input capacitances and arcs moved by up to 11 ps against ``views/``,
which were not renewed for a trial. It was then stopped to free the machine
for CI, so ``macros``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``rtl``, ``routing``, ``power``, ``ir``, ``drc`` and the constraint checks
did not run, nor did the own checks of ``make signoff``. The clock figures
above come from ``scripts/check_clock.tcl`` run by hand on r21's final
database. r20 was stopped in its sign-off step as well.

Decision
--------

The trim meets the plan's 40 ps, but each trimmed leaf needed at most 9 ps
and got 20 to 26 ps, which cost 7 ps of setup and 6.5 ps of hold margin and ten
times the ECO's hold buffers. The ECO script of release 1.1 stays as it is.
A next attempt would size the trim to what each leaf needs, set the guard
from the measured lift, and be judged on a routed run.

A swap that keeps every wire was timed on r18's final database and SPEF
after r21: the drivers of the five early leaves in their RVT flavour
(BUFx24 and, for the SRAM pin, BUFx12), which have the LVT cells' footprint
and pins. At SS the sinks of ``clk`` then spread from 298.9 to 336.2 ps
(37.3 ps), setup stayed at +8.2 ps, and hold at FF went from +8.8 to
+7.7 ps. The leaf ``clknet_leaf_5_u_tile_scan/hand_clk_1`` drives the
register with the block's worst clock slew at TT, 59.2 ps, which the swap
takes to 61.3 ps, over the 60 ps limit. That leaf needs another remedy, for
example a swap of its parent driver. This was a timing session only, not a
run.
