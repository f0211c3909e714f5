r31: third release candidate of 1.2, stopped in the ECO (not signed off)
========================================================================

Run r31 is one ``make signoff THREADS=10 signoff_args=--record`` of ead3531
in a fresh clone beside the locked files, with an empty build folder, started
at 19:04 UTC on 2026-12-22. Its flow is r28's (runs/r28_candidate.rst) with
the three corrections of fadfe7c and ead3531: stray registers regrouped to a
nearer leaf from 30 um (``regroup_stray_sinks 30 32 0.6``), and hold buffers
with slack to spare removed before the hold repairs of global routing (25 ps
kept) and of the ECO (20 ps kept). The trial r30 (runs/r30_hold_removal.rst)
ran the same flow to global routing beside it. The RTL and the bench are those
of release 1.1.

**The run stopped in the ECO at 21:32** with ``GRT-0703`` ("No segment was
found in the routing that connects to the pin position"), after the removal
had taken out 3 hold buffers with ``remove_buffers``; ``make`` exited 2. No
final database, views or sign-off exist for r31. The global routing stage of
r30 and r31 had removed 30 buffers the same way without an error, but there
the nets had no detailed wires and no incremental global route was open.

Stages
------

.. list-table:: r31 by stage (10 threads; times are the logs' last writes)
   :header-rows: 1

   * - stage
     - ended (UTC)
     - result
   * - synthesis to power grid
     - 19:10
     -
   * - global placement
     - 19:38
     - 28 minutes (r28: 11 minutes for the same placement, see r30)
   * - placement
     - 19:42
     -
   * - tree
     - 20:07
     - 16 of 18 registers over 30 um from their leaf buffer regrouped;
       registers 301.3 to 360.4 ps at SS after balancing (estimated),
       248 balancing buffers; +0.1 ps setup at SS and +2.1 ps hold at FF after
       the stage's repair (flow estimate); 1,588 hold buffers
   * - global route
     - 20:21
     - no overflow; -69.8 ps at SS and -4.4 ps hold at FF before the stage's
       repair; 30 hold buffers removed (1,311 had 25 ps or more of slack,
       30 kept 25 ps without their own delay), 109 inserted; 1,667 hold
       buffers in the database
   * - detailed route
     - 21:24
     - 0 violations after 29 passes, 51 minutes 41 seconds (r28: 32 minutes);
       extracted: +2.0 ps setup at SS, -3.9 ps hold at FF (func), +3.9 ps
       (shift)
   * - ECO
     - 21:32, stopped
     - 58 buffers on 32 nets and 15 cells resized for 46 slew misses; setup
       repaired at 7 endpoints to +10.1 ps; the hold buffer removal stopped
       with GRT-0703 at its fourth buffer

Measured on r31's routed database
---------------------------------

The database of the detailed route (``5_2_route.odb``, before the ECO) was
measured as follows:

- ``scripts/check_clock.tcl`` (its own extraction, SS, late derate):
  insertion delay 346.3 ps at ``u_issue/quad_w01[0][48]``, under the
  350 ps cap (r28 after its ECO: 354.9 ps); earliest register 286.5 ps; skew
  59.8 ps against the plan's 40 ps (r28: 66.7 ps). The memory clock pins lie
  between 308.8 and 332.5 ps.
- Clock slew at TT, by the short script of trials r29 and r30 (worst
  register clock-pin slew of ``clk`` with the functional SDC and the routed
  SPEF; this script read sign-off's 81.7 ps on r28's final database): worst
  48.8 ps at ``u_record_store/rr_rdata[254]``, no pin over 50 ps, against
  the 60 ps limit. The ECO changes no clock net, so the figure is expected to
  carry to the final database; sign-off has not measured it.

Cause and correction
--------------------

``remove_buffers`` of the resizer, called while the ECO's incremental global
route is open, updates the global route of the net that takes the removed
buffer's loads from that net's detailed wires, which do not reach the new
pins. Trial r31e1 on r31's routed database destroyed both nets' wires before
``remove_buffers`` and stopped the same way at its fourth removal. Trial
r31e2 removed the buffers by database edits (the loads join the input net,
the output net is destroyed) after destroying both wires: 22 of 1,505
buffers with 20 ps or more of slack were removed, the hold repair then
inserted 307 buffers at 511 endpoints, and the stage ended with 582 cells new,
resized or moved and 1,199 nets to route again. dfdd119 puts that removal
into ``flow/hold_margin.tcl`` for both stages; trial r31g runs the global
routing stage with it on r31's tree database.

The check that the removal worked could only come from a whole run: the
ECO's removal was first exercised by r31 itself, because r30 was not far
enough ahead to reach the ECO first.
