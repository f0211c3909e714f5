# Lonavala-TSI

Lonavala-TSI is the triangle setup and barycentric attribute interpolator of a
shader core. It takes snapped triangles with up to 32 FP32 attributes per
vertex on a 128-bit stream, sets up exact edge equations and the reciprocal of
the doubled area, walks each triangle in 8x8 tiles and returns every covered
2x2 quad as a 64-bit descriptor followed by its attributes, interpolated with
one rounding and widened to FP32. It is one flat ASAP7 hard macro,
`lonavala_tsi`, clocked at 1.1 GHz (909 ps), with six 256x32 and two 64x256
SRAM macros and two interpolation lanes.

![routed layout, run r14](runs/r14_route.png)

The picture is the routed and filled layout of run r14 after its ECO: cells
by threshold flavour (LVT blue, RVT green, SLVT red), the record store in the
north corners, the coefficient banks in the south corners and the M9 supply
straps.

**Status.** The design is not signed off. Run r14 took the RTL and flow of
b78051c, with the tree stage of 7dbf27f, from a clean clone through one
`make signoff` to fill: detailed routing and the ECO's routing both ended
with 0 violations, and every hand-off view was built and passed its check.
Its sign-off after the ECO ends SIGNOFF FAIL: `slack` misses setup by 4.7 ps
at SS on 7 endpoints and hold by 4.7 ps at FF on one scan input, and
`electrical` has 57 to 68 pins over the slew limit, both from one 105-load
net and one scan input path; `ir`, `drc` and `rtl` pass and failed only on
their pending rows, which this commit removes. Of the own checks, the lane
and barycentric stage spreads (83.3 and 80.8 ps), one lane register's fan-out
(33) and the clock skew (66.2 ps) miss. The ECO now repairs design rules on
the routed extraction (a09a7fb), which cleared the slew and setup misses on
r14's extraction with one buffer, and the tree is balanced after the memory
clocks are hung (48f9334); neither has been routed and signed off yet. The
open items are listed below and in [signoff/pending](signoff/pending). Every
figure names the run that gave it; [runs/runs.rst](runs/runs.rst) gives each
run's commit.

## Targets and results

| target | requirement | result | source |
|---|---|---|---|
| core clock, setup | 909 ps at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | -4.7 ps on 7 endpoints of the scissor registers of `u_setup_edge` (r14 after its ECO, **miss**; -58.7 ps on 52 before it, r14n), behind a 105-load net with 0.47 ns of slew at its loads; the `tri_valid` path of r09 passes | sign-off `slack` |
| hold | met at FF, 10 ps uncertainty | -4.7 ps at FF on `scan_in[9]` to the first flop of its chain, in both modes (r14 after its ECO, **miss**; -7.3 ps on `scan_in[8]` before it, r14n); met at SS and TT | sign-off `slack` |
| ring clock | 4 ns, asynchronous | met in both modes (r14) | sign-off `slack` |
| core insertion delay | at most 350 ps at SS, every sink | 265.1 ps at SS, extracted (r14 after its ECO, `scripts/check_clock.tcl`); the model session of `make handoff` reads 313.1 ps with the SDC's derates, not yet reconciled | `scripts/check_clock.tcl`, `flow/views.tcl` |
| clock skew | 40 ps (the plan's target) | 66.2 ps at SS, extracted, from two SRAM clock pins at 199.0 ps to `u_bary` registers at 265.1 ps (r14 after its ECO, **miss**; 48.7 ps in the model session); balancing after the memory clocks gave 34.9 ps over the registers on r14's placement (48f9334, estimated, not yet routed) | `scripts/check_clock.tcl` |
| port budgets | 450 ps triangle, 360 ps descriptor and varying, 1.6 ns ring | met (`constrained`, `sdc`, `clocks` pass, r14n) | sign-off |
| throughput | 275 M eight-component fragments/s per core | 250 fragments per 1000 cycles (275 M/s at 1.1 GHz) in the bench run `workload` (r14n) | sign-off `bench` |
| latency | at most 14 cycles, identical for every quad | 11 cycles, spread 0, in every bench run (r14n) | sign-off `bench`, `goals` |
| stage balance | each stage within 80 ps of the worst, lane and barycentric unit, routed at SS | lane 83.3 ps (**miss**), barycentric unit 80.8 ps (**miss**), r14 after its ECO; lane 95.9 ps in r09 | `scripts/check_balance.tcl` |
| register fan-out | at most 32 in the lane and barycentric unit | 33 in the lane (`s3_sign_x`, **miss**), 32 in the barycentric unit (r14 after its ECO) | `scripts/check_fanout.tcl` |
| modes | functional and scan shift at 100 MHz | both timed by sign-off at SS, TT and FF (r14n), and by the flow at SS and FF in every stage | sign-off, flow |
| full scan | every flop in a chain | 24 chains, 11,574 of 11,574 scan flops, the longest 490; shift simulation on the final netlist 24 of 24 passed (r14) | `scripts/check_floorplan.tcl`, `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | 267 samples, 0 unknown (r14's sign-off script) | `scripts/xcheck.sh` |
| outline | about 1.5:1 at 54% starting utilization | die fixed at 216.432 x 146.880 um (31,790 um2, aspect 1.474); starting utilization 54.08%, placed 58.53% (r14) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| layers | signals M1 to M7, power on M8 and M9 | signals on M1 to M7 (`routing` passes, r14n); the grid also has straps on M5 to M7 below the M8 and M9 mesh | sign-off `routing`, `scripts/check_floorplan.tcl` |
| static IR drop | under 3% per rail | VDD 1.22% (8.57 mV), VSS 1.29% (9.06 mV) on the routed database (r14n); passes again on r14 after its ECO | sign-off `ir` |
| DRC | no class of error beyond a stock block's | clean on 66 of the 330 windows (r14n and r14 after its ECO) | sign-off `drc` |
| LVS | clean | pass (r14) | sign-off `lvs` |
| Vt mix | SLVT at most 35% of cells | 22.5% of 87,880 cells (r14 after its ECO) | `scripts/check_vt.tcl` |
| size | about 50,000 cells (locked limit 100,000) | 85,688 synthesized cells with the 8 macros, 11,574 registers (r14) | synthesis report, sign-off `size` |
| coverage | 90% of lines and branches | 99.61% of lines, 98.11% of branches (r14n) | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 on b78051c; the survivor, 99, acts only while attribute setup stalls, which no port traffic causes (doc/verification.rst) | sign-off `mutants` |
| power | | 81.2 mW at TT in the workload, 46.8 mW of it in the macros (estimate, conservative by about 25 mW, see doc/floorplan.rst), 9.2 mW in the clock network (r14n) | sign-off `power` |
| hold buffers | | 381 at placement, 3,312 at the tree, 292 at global route and 175 in the ECO; 4,160 BUFx2 in the final database (r14) | flow logs, `scripts/hold_buffers.tcl` |
| CI | about 20 minutes | 32 minutes (1,947 s, 7 passed) on a fresh clone of 99f403a at 4 + 3 threads beside a flow run; the flow lane through global placement (1,761 + 186 s at 3 threads) is now the longer, with the bench, coverage and mutants (961, 1,025 and 1,283 s) side by side | `.ci/run` |

The cell count is well above the customer's estimate, mainly because the
exact three-term sum needs a 105-bit window with three shifters in each lane;
[runs/r01_synthesis.rst](runs/r01_synthesis.rst) has the count per unit.
LANES stays at 2, the smallest count that meets the throughput. The block is
flat, with no hardened partition inside it, so the requirement for flat
timing across a hierarchy does not apply.

## What is closed and what is open

Closed at this commit:
- the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst), [doc/units.rst](doc/units.rst)), the physical plan ([doc/floorplan.rst](doc/floorplan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)), the verification plan ([doc/verification.rst](doc/verification.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst));
- the RTL; its changes after the freeze each name the report that asked for them;
- the flow from synthesis to GDS with the sign-off modes in every stage, the hand-off views with a check of each (`make handoff`), and `make signoff` with every own check and a summary;
- the timing ECO as a scripted stage on the routed database: in r14 its router routed every net again from the guides with 0 violations in 75 minutes;
- IR drop (VDD 1.22%, VSS 1.29%), DRC, LVS, rtl, routing, crossings, equivalence, gate-level simulation, the bench, coverage, mutants (30 of 30, 19 of 20) and power in the sign-off of r14; the scan shift through all 24 chains, the four-state reset check, insertion delay, utilization, Vt mix, throughput and latency in its own checks;
- the hand-off views of r14's final database (GDS, LEF, SS and FF models, netlist, SPEF, SDC per mode and corner), each with its check passed; the models agree with the block's input paths within 0.0 ps without derates and are 11.9 to 25.9 ps pessimistic on the late outputs.

Open (each with its figure in [signoff/pending](signoff/pending)):
- setup (-4.7 ps at SS) and slew (57 to 68 pins up to 0.53 ns) on one 105-load net of `u_setup_edge`, and hold (-4.7 ps at FF) on the `scan_in[9]` path, after r14's ECO, whose full reroute moved paths by up to 17 ps from its estimate; the ECO now repairs design rules on the routed extraction (a09a7fb), which is not yet through routing and sign-off;
- the `rtl` check passed on r14 after its ECO, while on r14n it found 565 of 11,500 registers differing through 242 RTL and 52 netlist registers without a partner; the difference between the two runs has not been read;
- the clock skew against the plan's 40 ps (66.2 ps extracted, r14), with balancing after the memory clocks (48f9334) not yet routed;
- the lane's stage spread (83.3 ps, r14), which three attempts at moving logic between stages did not close, the barycentric unit's (80.8 ps, r14) and a lane register's fan-out of 33;
- 420 cells that drive nothing, on unread bits of kept register copies;
- `make signoff` as one command: r14 stopped at the hand-off views (STA-0103, fixed in 08f2544, then the LEF check on the M8 straps, fixed in 64f1fc9), and its sign-off and view checks then ran as separate commands;
- CI at 32 minutes against the 20-minute aim (99f403a, beside a flow run);
- release 1.0 and the committed views in `views/`, which wait for a run that signs off;
- the macros' power and every path through them are estimates, since the fakeram views are typical only.

## Tools

The project needs the `signoff` command, which is the sign-off of this block:
only its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the model's directed checks and the four-state reset check, side by side with the flow through global placement, its constraint, floorplan and scan checks and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, scan stitching and placement |
| `make final` | clock tree, global and detailed routing, extraction, the timing ECO and fill |
| `make handoff` | the GDS and the hand-off views in `build/handoff/`, each checked once after it is built |
| `make signoff` | everything above, then the sign-off command and every own check (`scripts/signoff_all.sh`), with a table of results; it fails if any of them failed |
| `make check-placed`, `make check-clock`, `make check-routed` | floorplan, Vt mix, fan-out, stage balance and clock checks |
| `tb/run.sh` | the top-level testbench on its own |
| `scripts/scan_shift.sh [database]` | scan shift simulation through every chain |

Build output goes to `build/`, which is not part of the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model, the reciprocal table generator and the SRAM simulation models |
| `tb/` | the top-level testbench |
| `tests/` | directed cases, unit testbenches, the four-state check and the scan shift testbench |
| `constraints/` | SDC by mode |
| `flow/` | synthesis settings and the flow stages |
| `scripts/` | check scripts and the CI script |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, physical plan, verification plan and review table |
| `runs/` | the run table, run records and layout pictures |
| `views/` | the committed abstract and timing models, once a closing run has built them |
