Runs
====

Each row is one run of the flow on the full design. Slack is in ps at the
slow corner (setup) and the fast corner (hold), with ideal clocks before the
clock tree and propagated clocks after it; the row says where the figure comes
from. Area is the standard-cell area after the stage. Overflow and DRC count
apply from global and detailed routing on.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - working tree at 464e561, front end and tile scan not yet committed
     - synthesis
     -
     -
     -
     -
     -
     - 11,332
     - :doc:`r01_synthesis`
   * - r02
     - as r01
     - placement
     - +0.1
     - 0
     - 0 (2,030 hold buffers)
     - not routed
     - not routed
     - 17,445 (57%)
     - :doc:`r02_first_placement`
   * - r03
     - 929519f with lane and bary edits under way
     - placement
     - +1.1
     - 0
     - -0.4 in the two-corner session, 0 in func.sdc at FF
     - not routed
     - not routed
     - 17,439 (57%)
     - :doc:`r03_placement`
   * - r04
     - the RTL of 47ccf95, from a copy of the working tree
     - placement
     - +13.6
     - 0
     - -0.2 in the two-corner session
     - not routed
     - not routed
     - 17,268 (57%)
     - :doc:`r04_fanout_and_balance`
   * - r05
     - the RTL of 364bdd0, from a copy of the working tree
     - placement
     - +1.4
     - 0
     - 0.0 in the two-corner session
     - not routed
     - not routed
     - 17,274 (57%)
     - :doc:`r05_lane_recut`
   * - r06
     - the r03 placement (929519f with lane and bary edits under way)
     - detailed route, not finished
     - -26.0 at global route, propagated clocks
     - see record
     - +8.7 at global route
     - 0
     - 136 router violations at iteration 29, not converged
     - see record
     - :doc:`r06_first_route`
   * - r07
     - the r03 placement, clock tree only, in a scratch session
     - clock tree
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
     - :doc:`r07_clock_tree`
   * - r08
     - fdecf98, flow of a8c962a
     - GDS, views and a whole sign-off run
     - +17.5 at SS (sign-off, functional mode, extracted)
     - 0
     - -3.2 at FF (sign-off, one scan_in path)
     - 0
     - 0 router violations; 109 deck markers of M6.W.2
     - 12,689 (59.6%)
     - :doc:`r08_first_signoff`
   * - r09
     - a869661 (frozen), flow of 6bb41fe with the grid of r08, in a clone
     - GDS, views and a whole sign-off run, timing ECO left out
     - -4.4 at SS (sign-off, 18 endpoints of the tri_valid input path)
     - -28 ps in all
     - +1.9 at FF (sign-off)
     - 0
     - 0 router violations; 109 deck markers of M6.W.2
     - 12,675 (59.6%)
     - :doc:`r09_frozen_rtl`
   * - r10
     - a869661 (frozen), flow of 6bb41fe with the grid of c9a9513, in a clone
     - GDS and views; sign-off's drc, power, ir and routing only
     - +6.2 at SS (flow extraction, flow SDC)
     - 0
     - -4.9 at FF (flow extraction, flow SDC)
     - 0
     - 0 router violations; deck not finished
     - not measured
     - :doc:`r10_power_grid`

   * - r11
     - a869661 (frozen) at 173876f with the fixed outline; ECO stages of 8ec8987 copied in
     - detailed route and timing ECO; test bed for the stages of this round
     - +11.7 at SS (flow extraction, four scenes)
     - 0
     - -4.9 at FF before the ECO (flow extraction, four scenes)
     - 0
     - 0 router violations; ECO see record
     - 17,949 (59%) at the tree
     - :doc:`r11_new_flow`
   * - r12
     - two lane cuts on 173876f, in a clone
     - placement
     - 0.0 (flow)
     - 0
     - not judged
     - not routed
     - not routed
     - not recorded
     - :doc:`r12_lane_cut`
   * - r13
     - 80094e7 (RTL of 7fafe22 and 694fd57), later flow commits as the record says
     - stopped in detailed route with every run on the machine
     - +0.2 at SS at global route (flow, four scenes)
     - 0
     - +7.4 at FF at global route (flow)
     - 0
     - not routed
     - 17,617 (58%) at the tree
     - :doc:`r13_closing`
   * - r14
     - b78051c, with the tree stage of 7dbf27f (one make signoff from a clean clone)
     - fill, hand-off views and sign-off
     - -4.7 at SS after the ECO (sign-off); -58.7 before it (r14n)
     - -0.025 ns over 7 endpoints after the ECO; -2.0 ns over 52 before it
     - -4.7 at FF after the ECO (sign-off); -7.3 before it (r14n)
     - 0
     - 0 router violations, routed and after the ECO; deck clean on 66 windows (r14n)
     - 17,660 (58%) at the tree
     - :doc:`r14_closing`
   * - r15
     - de609b4 (one make signoff from a clean clone)
     - stopped at global placement after 16 minutes, to take 81754f9
     -
     -
     -
     -
     -
     -
     - :doc:`r16_closing`
   * - r16
     - 81754f9 (one make signoff from a clean clone; 06a4480, README and pending only, pulled before sign-off)
     - fill, hand-off views and sign-off: SIGNOFF PASS
     - +12.0 at SS after the ECO (sign-off); +14.3 on the routed extraction before it (flow)
     - 0
     - +8.2 at FF after the ECO (sign-off)
     - 0
     - 0 router violations, routed and after the ECO; deck clean on 66 windows
     - 17,785 (59%) at global route; 12,464 cell area after fill
     - :doc:`r16_closing`
   * - p17
     - 81754f9 with the dead-cell change applied, not committed
     - placement, 4 threads, beside r16
     - +19.8 at SS after placement repair (flow, ideal clocks)
     - 0
     - -0.1 at FF after placement repair (flow)
     - not routed
     - not routed
     - 17,154 (57%) at placement (r16: 17,191)
     - :doc:`r16_closing`
   * - r17
     - 05507e7 (the lane's low alignment shifts in s3)
     - placement, 10 threads; stopped in the clock tree stage
     - +1.0 at SS after placement repair (flow, ideal clocks)
     - 0
     - -0.0 at FF after placement repair (flow)
     - not routed
     - not routed
     - 17,060 (56%) at placement
     - :doc:`r17_lane_cut`
   * - r18
     - 35f3831, flow of 2b602cf (stage floors)
     - sign-off, 10 threads; restarted twice from placement
     - +8.2 at SS after the ECO (sign-off)
     - 0
     - +8.8 at FF after the ECO (sign-off)
     - 0
     - 0 router violations, routed and after the ECO; deck clean
     - 17,633 (58%) at global route; 12,314 cell area after fill
     - :doc:`r18_closing`
   * - r19
     - 317dd59 (release 1.1), clean checkout
     - sign-off, 10 threads, one uninterrupted run
     - +8.2 at SS after the ECO (sign-off)
     - 0
     - +8.8 at FF after the ECO (sign-off)
     - 0
     - 0 router violations; deck clean; every database identical to r18's
     - 12,314 cell area after fill
     - :doc:`r19_clean_build`
   * - r20
     - 317dd59 with a clock skew trim in the ECO (trial, not landed)
     - sign-off, 4 threads, restarted at the ECO on r18's build; stopped in the sign-off step
     - +1.2 at SS after the ECO (OpenSTA on r21's identical database)
     - 0
     - +2.3 at FF after the ECO (same)
     - 0
     - 0 router violations after the ECO route
     - not measured
     - :doc:`r20_clock_trim`
   * - r21
     - as r20
     - sign-off, 10 threads, restarted at the ECO on r19's build; stopped in the sign-off step
     - +1.2 at SS after the ECO (OpenSTA); sign-off ``slack`` passed
     - 0
     - +2.3 at FF after the ECO (OpenSTA)
     - 0
     - 0 router violations after the ECO route
     - not measured
     - :doc:`r20_clock_trim`
   * - r22
     - 317dd59 (release 1.1); measurements on r18's final database, no flow stage
     - analysis only
     -
     -
     -
     -
     -
     -
     - :doc:`r22_power`
   * - r23
     - 317dd59 with both stage floors at 0
     - placement stage rerun on r18's stitched database, 4 threads
     - +18.3 at SS after placement repair (flow, ideal clocks)
     - 0
     - +0.1 at FF after placement repair (flow)
     - not routed
     - not routed
     - 17,019 (56%) at placement (r18: 17,020)
     - :doc:`r22_power`
   * - r24
     - 44e932e with clock gating in synthesis, hold repair with HB cells and scan order by clock arrival (trial)
     - global route, 8 threads
     - +2.1 at SS after global-route repair (flow, placement estimates)
     - 0
     - -17.3 at FF after legalization (flow estimate; r18 -24.8 at the same point)
     - 0
     - not routed
     - 16,367 (54%) at placement; 17,020 (56%) after the tree; 17,079 (56%) at global route
     - :doc:`r24_clock_gating`
   * - r25
     - b2a0f4a (release 1.2 flow, first form)
     - stopped in global placement, 10 threads
     -
     -
     -
     -
     -
     -
     - :doc:`r24_clock_gating`
   * - r26
     - c322b65, clean checkout (release 1.2 candidate)
     - sign-off, 10 threads, one uninterrupted run; SIGNOFF FAIL (slack, electrical, rebuilt)
     - -3.7 at SS after the ECO (sign-off)
     - -3.7
     - +5.0 at FF after the ECO (sign-off)
     - 0
     - 0 router violations; deck clean
     - 17,059 (56%) after the ECO; 11,725 cell area after fill
     - :doc:`r26_candidate`
   * - r27
     - c322b65 with hold repaired after the tree only, 5 ps of margin (trial)
     - placement to the ECO (before its reroute) on r26's stitched database, 4 and 5 threads
     - +0.5 at SS after the tree (flow)
     - 0
     - +4.6 at FF after the tree (flow)
     - 0
     - not read
     - not measured
     - :doc:`r27_hold_margin`
   * - r28
     - f3fe3c6, clean checkout (release 1.2 candidate)
     - sign-off, 10 threads, one uninterrupted run of 2 h 30 min; SIGNOFF FAIL (clocks: slew 81.7 ps at TT on 5 clock pins; rebuilt)
     - +3.8 at SS after the ECO (sign-off)
     - 0
     - +7.0 at FF after the ECO (sign-off)
     - 0
     - 0 router violations; deck clean
     - 11,746 cell area after fill (56.49%)
     - :doc:`r28_candidate`
   * - r29
     - f3fe3c6 with the leaf regrouping of the tree stage (trial)
     - tree stage on r28's placed database, 10 threads; the report write failed after the timing, no database saved
     - +0.2 at SS after the tree (flow)
     - 0
     - +4.8 at FF after the tree (flow)
     -
     -
     - not measured
     - :doc:`r29_leaf_regroup`
   * - r30
     - ead3531 (hold buffer removal, regrouping from 30 um; trial)
     - synthesis to global routing; placement at 10 threads, the tree and global routing at 5 beside r31
     - +0.1 at SS after global routing (flow estimate)
     - 0
     - +2.1 at FF after the tree (flow)
     - 0
     -
     - not measured
     - :doc:`r30_hold_removal`
   * - r31
     - ead3531, clean checkout (release 1.2 candidate)
     - ``make signoff`` at 10 threads; stopped in the ECO at 21:32 with GRT-0703 in the hold buffer removal, no sign-off
     - +2.0 at SS after detailed routing (extracted, flow)
     - 0
     - -3.9 at FF after detailed routing (extracted, flow)
     - 0
     - 0 router violations
     - not measured
     - :doc:`r31_candidate`
   * - r31e1
     - ead3531 with the removed buffers' wires destroyed first (trial)
     - ECO on r31's routed database, 7 threads; stopped with GRT-0703 as r31
     -
     -
     -
     -
     -
     - not measured
     - :doc:`r31_candidate`
   * - r31e2
     - dfdd119's removal by database edits on ead3531 (trial)
     - ECO on r31's routed database, 7 threads; continued as r32
     - +10.1 at SS after the ECO's setup repair (flow estimate)
     - 0
     - +10.0 at FF after its hold repair (flow estimate)
     -
     -
     - not measured
     - :doc:`r31_candidate`
   * - r32
     - r31's layout to the detailed route, r31e2's ECO (trial)
     - ECO route at 14 threads, final, GDS; sign-off with ``--only`` slack, clocks, electrical, power and ir: 5 of 5 passed (SIGNOFF PARTIAL)
     - +1.5 at SS after the ECO (sign-off)
     - 0
     - +6.1 at FF after the ECO (sign-off)
     - 0
     - 0 router violations; deck not run
     - not measured
     - :doc:`r32_eco_trial`
   * - r31g
     - dfdd119 (removal by database edits; trial)
     - global routing stage on r31's tree database, 4 threads
     - +0.1 at SS after its repair (flow estimate)
     - 0
     -
     - 0
     -
     - not measured
     - :doc:`r31_candidate`
   * - r33
     - 704e76c from a clean checkout (RTL of release 1.1, flow of dfdd119): release 1.2
     - ``make signoff`` at 10 threads, 5 h 11 min; sign-off step SIGNOFF FAIL (28 passed, rebuilt failed against 1.1's views); release run on its build with 56cef16's views: started, cut off when the machine was replaced, result never read
     - +1.5 at SS after the ECO (sign-off)
     - 0
     - +6.1 at FF after the ECO (sign-off)
     - 0
     - deck clean; 0 router violations
     - 11,713 (56.38%)
     - :doc:`r33_release`
   * - r34
     - 2a6299d from a clean checkout (704e76c with r33's views and record): release 1.2
     - ``make signoff`` at 10 threads with ``--release`` in its sign-off step, 3 h 0 min; SIGNOFF PASS (30 passed with lock, rebuilt 3 of 3, rtl and record 19 of 19: every figure equals r33's)
     - +1.5 at SS after the ECO (sign-off)
     - 0
     - +6.1 at FF after the ECO (sign-off)
     - 0
     - deck clean; 0 router violations
     - 11,713 (56.38%)
     - :doc:`r34_release`
   * - r35
     - 11ae394 (release 1.3's RTL), threshold swap of 1afbbba, views of a890f90
     - ``make gds`` at 10 threads (its build folder shared with a ``make`` of 019e533 from 21:04 to 23:13), threshold swap, ``make signoff`` with ``--record``; SIGNOFF PASS (29 passed); own clock check failed (insertion 352.2 ps, skew 66.8 ps)
     - +8.1 at SS after the threshold swap (sign-off)
     - 0
     - +3.5 at FF (sign-off)
     - 0
     - drc passed; 0 router violations
     - 11,637 (56.12%)
     - :doc:`r35_release`
   * - r36
     - 11ae394 (r35's placement), tree stage of e92c961
     - trial: ``flow/cts.tcl`` on r35's placement, first with part of the balancing change and then with all of it; stopped at the tree
     - +0.1 at SS after the tree's repair (flow, estimated)
     - 0
     - +5.0 at FF (flow, estimated)
     -
     -
     -
     - :doc:`r37_release`
   * - r37
     - 35b65d8 (release 1.3's RTL), flow of e92c961 and 93bd410, views of 910ee51
     - ``make handoff`` at 10 threads of a clean checkout of e92c961 to the ECO's extraction, of 93bd410 from the threshold swap on, then ``make signoff`` of 910ee51 with ``--release``; SIGNOFF PASS (30 passed); own clock check failed on the skew (56.0 ps; insertion 342.0 ps)
     - +9.4 at SS (sign-off)
     - 0
     - +1.4 at FF (sign-off)
     - 0
     - drc passed; 0 router violations
     - 11,629 (56.10%)
     - :doc:`r37_release`
   * - r38
     - 35b65d8 (release 1.3's RTL), 9dad688 (release 1.3)
     - one ``make signoff THREADS=10 signoff_args=--release`` of a clean checkout of 9dad688; every database equal to r37's; SIGNOFF PASS (30 passed); own clock check failed on the skew (56.0 ps; insertion 342.0 ps)
     - +9.4 at SS (sign-off)
     - 0
     - +1.4 at FF (sign-off)
     - 0
     - drc passed; 0 router violations
     - 11,629 (56.10%)
     - :doc:`r38_release`

``signoff.csv`` holds the figures of run r35 after its threshold swap, as written by
``signoff run --record`` in its sign-off step; r37's release run compared its own
figures with them and found each within 2%, and so did r38's. Before it, those of r33, which r34's
release run compared and found equal.
