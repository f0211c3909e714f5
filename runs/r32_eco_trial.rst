r32: r31 finished with the corrected hold buffer removal (trial, partial sign-off)
==================================================================================

Trial r32 took r31's routed and extracted database (``5_2_route.odb`` and
``5_2_route.spef`` of ead3531, runs/r31_candidate.rst) through the rest of the
flow with the hold buffer removal by database edits, and ran five checks of
sign-off on the result. It is not a release candidate: the layout comes from
two sessions of two commits, the build folder was put together by hand (r31's
results up to the detailed route, r32's from the ECO on, with the stage
hashes written for the files as they stood so that ``make`` rebuilt only the
GDS), and sign-off ran with ``--only``. Its figures show what the flow of
dfdd119 is expected to give in a whole run; they do not sign anything off.

.. figure:: r32_route.png

   The routed and filled layout of r32 (``scripts/layout_png.py`` on its final
   DEF): cells by threshold flavour (LVT blue, RVT green, SLVT red), macros grey.

- ECO (trial r31e2, ``flow/eco.tcl`` with the removal by database edits, 7
  threads, 21:40 to 21:52 UTC on 2026-12-22): 58 buffers on 32 nets for 46
  slew misses, setup repaired at 7 endpoints, 22 of 1,505 hold buffers with
  20 ps or more of slack removed, the hold repair's log line 307 buffers at
  511 endpoints; 582 cells new, resized or moved, 1,199 nets routed again.
- ECO route (``flow/eco_route.sh`` at 14 threads, 21:52 to 22:43): every
  signal net routed again from the guides in the first attempt, 0 violations
  after 34 passes.
- Final (``flow/final.tcl``, 14 threads, to 22:46): +1.5 ps setup at SS and
  +6.1 ps hold at FF in func, +9.4 ps hold at FF in shift (flow's own
  report, extracted).

Sign-off
--------

``signoff run signoff/lonavala_tsi.toml --only slack,clocks,electrical,power,ir
-j 12`` on this build, 22:47 to 23:19: **SIGNOFF PARTIAL**, 5 of 5 passed
(slack, clocks, electrical, power, ir); the other 29 checks were not run.

- slack: setup +1.5 ps at SS in func (``u_tile_scan/quad_value[2][22]`` to
  ``u_tile_scan/sq_mask[2]``), +206.7 ps at TT, +269.3 ps at FF; shift
  +5,621 ps at SS. Hold +6.1 ps at FF in both modes
  (``u_coef_store/g_bank[0].entry_data[0][21]`` to the macro's
  ``wd_in[21]``), +14.6 ps at TT, +23.2 ps at SS.
- clocks: clock slew at TT 46.9 ps at ``u_record_store/rr_rdata[254]``,
  0 of 11,576 pins over 60 ps (r28: 81.7 ps, 5 over); sign-off's clock skew
  figure 53.3 ps (r28: 60.6 ps); port skew 28.2 ps against 45.5 ps at SS.
- electrical: no slew or capacitance miss; worst slew at SS 289.5 ps on
  ``u_tile_scan/right_step[0][40]/SI`` against 320 ps.
- power: 75.78 mW at TT in the workload: clock 7.88, registers 11.29,
  logic 9.77, macros 46.85 mW; leakage 1.30 mW included.
- ir: VDD 1.30% (9.08 mV), VSS 1.33% (9.33 mV), both at
  ``u_coef_store/place3183``.

Own measurements
----------------

- Hold buffers (``scripts/hold_buffers.tcl``): 2,148 in the final database,
  2,147 HB4xp67 and 1 BUFx2, against at most 2,305 (r28: 2,440); 1,588 after
  the tree, 1,667 after global routing. The removal took out 52 in all (30
  at global routing, 22 in the ECO); most of the drop from r28 came with the
  tree stage (1,588 against 1,736 on the same placement) and the ECO, whose
  repair added 503 names against r28's 600. Why the tree stage inserted fewer
  was not traced; the regrouping of 16 registers is the only change there.
- Hold buffers by class (``scripts/hold_classes.py`` with
  ``scripts/hold_paths.tcl`` in the four scenes on the final database and
  SPEF, and ``scripts/hold_names.tcl`` on each stage's database; r28 in
  brackets): functional register to register 839 (917), memory pins 686
  (909), scan Q to SI across leaves 431 (416), ports 187 (189), scan Q to SI
  within a leaf 5 (9). By stage: tree 1,536, global routing 109, ECO 503;
  every one binds at FF (func, and shift for 48 at ports). 1,613 have 30 ps
  or more of hold slack in their worst scene now. A name that the ECO
  removed and the repair gave again would count under the ECO.
- Insertion delay and skew (``scripts/check_clock.tcl`` on the final
  database): latest register 346.0 ps at ``u_issue/quad_w01[0][48]``, under
  350 ps (r28: 354.9 ps); earliest 286.2 ps, skew 59.9 ps against the plan's
  40 ps. The check fails on the skew, as in every run since r16.
- Power outside the macros by class (``scripts/power_breakdown.py`` with
  ``scripts/cell_classes.tcl``, ``scripts/clock_units.tcl`` and
  ``scripts/power_estimate.tcl`` with ``CLOCK_PINS_ONLY=1`` on the final
  database, the sign-off activity and SPEF): 28.937 mW (r28: 28.976 mW;
  r18: 34.558 mW); clock tree 7.801, clock gates 0.078, register clock pins
  6.595, register data 4.695, logic 9.668, hold buffers 0.100 mW. By unit:
  lane 1 6.927, lane 0 6.908, attribute setup 3.307, clock trunk 2.314, edge
  setup 1.771, barycentric 1.481, input 1.111, issue 1.045, reciprocal setup
  0.980, tile scan 0.976, top 0.781, ring node 0.620, varying packer 0.315,
  coefficient store 0.256, allocator 0.086, record store 0.057 mW.

- Own checks of ``scripts/signoff_all.sh``, run one by one on the same
  databases as there (ECO database for the first three, final for the last):
  ``check_balance`` passed, lane stages s1..s8 184.7, 167.7, 148.3, 153.1,
  181.9, 163.5, 149.1 and 187.2 ps of worst slack at SS, spread 38.9 ps
  (r28: 65.1 ps), barycentric s1..s4 142.5, 148.1, 150.4 and 156.3 ps,
  spread 13.8 ps (r28: 25.9 ps); ``check_vt`` passed, SLVT 22.3% (17,619 of
  79,047 cells); ``check_fanout`` passed, 27 in the lane and 22 in the
  barycentric unit; ``check_unloaded`` passed, 0 of 79,055 cells with an
  output.

Not measured here: DRC, LVS, equivalence, the bench, sign-off's cell count,
the views and the record. The setup slack of +1.5 ps at SS leaves little room: a
whole run at 10 threads routes differently from this assembly of 10-, 7- and
14-thread sessions, and its setup slack may land on either side of zero.
