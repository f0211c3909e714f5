# Lonavala-TSI

Lonavala-TSI is the triangle setup and barycentric attribute interpolator of a
shader core. It takes snapped triangles with up to 32 FP32 attributes per
vertex on a 128-bit stream, sets up exact edge equations and the reciprocal of
the doubled area, walks each triangle in 8x8 tiles and returns every covered
2x2 quad as a 64-bit descriptor followed by its attributes, interpolated with
one rounding and widened to FP32. It is one flat ASAP7 hard macro,
`lonavala_tsi`, clocked at 1.1 GHz (909 ps), with six 256x32 and two 64x256
SRAM macros and two interpolation lanes.

![routed layout, run r16](runs/r16_route.png)

The picture is the routed and filled layout of run r16 after its ECO: cells
by threshold flavour (LVT blue, RVT green, SLVT red), the record store in the
north corners, the coefficient banks in the south corners and the M9 supply
straps.

**Status.** Run r16, one `make signoff` of 81754f9 from a clean clone, ends
**SIGNOFF PASS** (27 checks passed; lock, frozen, antenna, rebuilt, levels,
faults and record not applicable in the clone). Setup is met by 12.0 ps at SS
and hold by 8.2 ps at FF in both modes, with no slew or capacitance miss, IR
drop at 1.28% (VDD) and 1.37% (VSS), the deck clean and LVS, equivalence and
rtl passing. Of the project's own checks, the scan shift through all 24
chains, the four-state reset check, insertion delay, utilization, Vt mix,
register fan-out, throughput and latency pass, and two targets of the plan
are missed: the lane's stage spread (136.1 ps against 80 ps) and the clock
skew (44.0 ps against 40 ps). The design is therefore signed off by the
sign-off command but does not meet every target of the plan. The misses,
their causes and the attempts made are listed below and in
[signoff/pending](signoff/pending). Every figure names the run that gave it;
[runs/runs.rst](runs/runs.rst) gives each run's commit.

**Release 1.0** is tagged `v1.0` on this commit. Its release run,
`signoff run signoff/lonavala_tsi.toml --release` from the main working copy
on r16's build (sign-off files, RTL and views unchanged since 091698e), ended
**SIGNOFF PASS** with 30 checks passed (lock, rebuilt and record among them;
frozen, antenna, levels and faults not applicable), in 2,485 s at 14 threads.

## Targets and results

| target | requirement | result | source |
|---|---|---|---|
| core clock, setup | 909 ps at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | +12.0 ps at SS in func mode (`u_record_store/rr_rdata[232]` to `u_tile_scan/right_step[1][45]`), +235.7 ps at TT, +293.0 ps at FF (r16 after its ECO) | sign-off `slack` |
| hold | met at FF, 10 ps uncertainty | +8.2 ps at FF in both modes (`u_record_store/rr_rdata[184]` to `u_tile_scan/edge_b[0][1]`), +16.3 ps at TT, +22.4 ps at SS (r16) | sign-off `slack` |
| ring clock | 4 ns, asynchronous | met in both modes (r16) | sign-off `slack` |
| core insertion delay | at most 350 ps at SS, every sink | 333.4 ps at SS, extracted (r16, `scripts/check_clock.tcl`); 280.0 to 324.1 ps in the model session of `make handoff` | `scripts/check_clock.tcl`, `flow/views.tcl` |
| clock skew | 40 ps (the plan's target) | 44.0 ps at SS, extracted, late arrivals, from `u_setup_edge/first_sum[30]` at 289.4 ps to `u_tile_scan/qy_lo[6]` at 333.4 ps (r16, **miss**); the model session also reads 44.0 ps, and sign-off's own `clock_skew` figure is 38.4 ps | `scripts/check_clock.tcl` |
| port budgets | 450 ps triangle, 360 ps descriptor and varying, 1.6 ns ring | met; port-register skew 16.8 ps against 45.5 ps at SS (`constrained`, `sdc`, `clocks` pass, r16) | sign-off |
| throughput | 275 M eight-component fragments/s per core | 250 fragments per 1000 cycles (275 M/s at 1.1 GHz) in the bench run `workload` (r16) | sign-off `bench` |
| latency | at most 14 cycles, identical for every quad | 11 cycles, spread 0, in every bench run (r16) | sign-off `bench`, `goals` |
| stage balance | each stage within 80 ps of the worst, lane and barycentric unit, routed at SS | lane 136.1 ps (**miss**; s3 265.8 ps of slack, s7 129.6 ps), barycentric unit 62.9 ps (r16, extracted with wires, the first run so measured) | `scripts/check_balance.tcl` |
| register fan-out | at most 32 in the lane and barycentric unit | 26 in the lane, 32 in the barycentric unit (r16) | `scripts/check_fanout.tcl` |
| modes | functional and scan shift at 100 MHz | both timed by sign-off at SS, TT and FF (r16), and by the flow at SS and FF in every stage | sign-off, flow |
| full scan | every flop in a chain | 24 chains; shift simulation on the final netlist 24 of 24 passed (r16) | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | 267 samples, 0 unknown (r16) | `scripts/xcheck.sh` |
| outline | about 1.5:1 at 54% starting utilization | die fixed at 216.432 x 146.880 um (31,790 um2, aspect 1.474); starting utilization 54.26%, placed 58.86% (r16) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7 (`routing` passes, r16); the grid also has straps on M5 to M7 below the M8 and M9 mesh | sign-off `routing` |
| static IR drop | under 3% per rail | VDD 1.28% (8.97 mV), VSS 1.37% (9.56 mV), both at `clkbuf_balance_56` (r16) | sign-off `ir` |
| DRC | no class of error beyond a stock block's | clean on 66 of the 330 windows (r16) | sign-off `drc` |
| LVS | clean | pass (r16) | sign-off `lvs` |
| Vt mix | SLVT at most 35% of cells | 22.4% of 88,973 cells (r16) | `scripts/check_vt.tcl` |
| size | about 50,000 cells (locked limit 100,000) | 86,260 synthesized cells with the 8 macros, 11,580 registers (r16) | sign-off `size` |
| coverage | 90% of lines and branches | 99.61% of lines, 98.11% of branches (r16) | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (r16); the survivor, 99, acts only while attribute setup stalls, which no port traffic causes (doc/verification.rst) | sign-off `mutants` |
| power | | 81.8 mW at TT in the workload, 46.8 mW of it in the macros (estimate, conservative by about 25 mW, see doc/floorplan.rst), 9.5 mW in the clock network (r16) | sign-off `power` |
| hold buffers | | 391 at placement, 3,486 at the tree, 508 at global route and 191 in the ECO; 4,576 in the final database (r16) | flow logs, `scripts/hold_buffers.tcl` |
| CI | about 20 minutes | 28 minutes (1,703 s, 7 passed) on a fresh clone of a8cfa69 alone on the machine at the default 6 + 8 threads; the flow lane through global placement (1,595 + 108 s) is the longer, and global placement alone takes about 1,220 s of it; the bench, coverage and mutants run side by side (915, 945 and 1,048 s) | `.ci/run` |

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
- the flow from synthesis to GDS with the sign-off modes in every stage, the timing ECO as a scripted stage on the routed database, the hand-off views with a check of each, and `make signoff` as one command with every own check and a summary (r16, 4 hours at 8 threads);
- SIGNOFF PASS on r16: setup, hold, slew and capacitance, IR drop, DRC, LVS, equivalence, rtl, routing, crossings, gate-level simulation, the bench, coverage, mutants and power;
- the own checks of r16 but two: scan shift through all 24 chains, four-state reset, insertion delay, utilization, Vt mix, register fan-out, throughput and latency;
- release 1.0 (`v1.0`), whose `--release` run passed on r16's build;
- the hand-off views of r16's final database (GDS, LEF, SS and FF models, netlist, SPEF, SDC per mode and corner), each with its check passed; the abstract and both models are committed in `views/` and held to the build by sign-off's `rebuilt`.

Open (each with its figure in [signoff/pending](signoff/pending)):
- the lane's stage spread, 136.1 ps against 80 ps (r16): s3 keeps 265.8 ps of slack because synthesis maps the short s2 to s3 logic against the period wherever the cut lies, and three attempts at moving logic between stages missed; the earlier figures (83.3 to 95.9 ps) were timed without wire parasitics;
- the clock skew, 44.0 ps against the plan's 40 ps (r16), after gate cloning, balancing by delay buffers and the SRAM delays after balancing;
- 376 cells that drive nothing and 94 lane flops that see only zeros; a synthesis and RTL change that takes 695 cells off synthesis has been tried at placement only (p17) and is kept on the branch `dead-cells`;
- CI at 28 minutes against the 20-minute aim (a8cfa69), most of it in global placement;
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
| `make ci` | the test command: `signoff run --only` of lock, design and bench, of coverage and of mutants side by side, the model's directed checks and the four-state reset check, side by side with the flow through global placement, its constraint, floorplan and scan checks and `signoff run --early` on the placed database |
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
| `views/` | the committed abstract and SS and FF timing models of r16, written by `make update-views` |
