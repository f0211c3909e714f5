# Lonavala-TSI

Lonavala-TSI is the triangle setup and barycentric attribute interpolator of a
shader core. It takes snapped triangles with up to 32 FP32 attributes per
vertex on a 128-bit stream, sets up exact edge equations and the reciprocal of
the doubled area, walks each triangle in 8x8 tiles and returns every covered
2x2 quad as a 64-bit descriptor followed by its attributes, interpolated with
one rounding and widened to FP32. It is one flat ASAP7 hard macro,
`lonavala_tsi`, clocked at 1.1 GHz (909 ps), with six 256x32 and two 64x256
SRAM macros and two interpolation lanes.

![routed layout, run r37](runs/r37_route.png)

The picture is the routed and filled layout of run r37 after its ECO: cells
by threshold flavour (LVT blue, RVT green, SLVT red), the record store in the
north corners, the coefficient banks in the south corners and the M9 supply
straps.

**Status.** Release 1.3 is commit 9dad688, and it is **not signed off**.
Run r38, one `make signoff THREADS=10 signoff_args=--release` of a clean
checkout of 9dad688 with an empty build folder, gives **SIGNOFF PASS**, 30
checks passed (`lock`, `rebuilt` 5 of 5, `record` against
[runs/signoff.csv](runs/signoff.csv), `equiv`, `rtl` and every layout
check), and meets every target of the specification. Its databases and
views equal those of run r37, which made the committed views, byte for byte
(the SPEF and GDS files but for their time stamps), so the figures below are
r37's and r38's alike
([runs/r38_release.rst](runs/r38_release.rst)). Of the project's own checks
12 pass and one fails: the clock skew is 56.0 ps against the plan's 40 ps
([signoff/pending](signoff/pending)), so `make signoff` exits non-zero.
Release 1.2 (2a6299d) and 1.1 (317dd59) stay buildable from their commits.
Every figure names the run that gave it; [runs/runs.rst](runs/runs.rst)
gives each run's commit.

## Releases

Tags are not carried with the repository, so each release is named here by
its commit.

| version | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.3 | 9dad688 (RTL of 35b65d8, flow of 93bd410, views of r37 committed in 910ee51; the README of the commit after it with r38's figures) | r38: one `make signoff` of a clean checkout of 9dad688 with `--release` in its sign-off step, every database equal to r37's; r37 made the views in one clone over e92c961, 93bd410 and 910ee51 | SIGNOFF PASS (r38: 30 passed with lock, rebuilt 5 of 5, rtl and record). Not signed off: the own clock check fails on the plan's skew target (56.0 ps against 40 ps); every target of the specification met | `tri_ready` and `quad_valid` gated by the synchronized core reset; eight copies of each lane select, kept apart from `parity` and `half`, and the fan-out check widened to registers whose sinks lie mostly in the lanes or the barycentric unit; early timing models and a model check that judges early outputs and derated input hold; the tree's balancing judges each part by every register below it; a threshold swap after the ECO's route for the last setup and hold misses |
| 1.0 | 7b75d1e (the README of a8cfa69 with the CI figure) | r16 on 81754f9, release run on its build | SIGNOFF PASS (30 passed with lock, rebuilt and record). Not accepted: the lane's stage spread was 136.1 ps against 80 ps | first complete block |
| 1.2 | 2a6299d (RTL of 35f3831, flow of dfdd119, views of r33 committed in 56cef16) | r33, one `make signoff` of 704e76c from a clean checkout; r34, one `make signoff` of 2a6299d from a clean checkout with `--release` in its sign-off step, every figure equal to r33's | SIGNOFF PASS (r34 release run: 30 passed with lock, rebuilt, rtl and record). r33 in-run: SIGNOFF FAIL (28 passed; only `rebuilt` failed, against 1.1's models in `views/`); r33's release run was cut off with its machine | power outside the memories 28.94 mW against 34.56 mW (-16.3%), 2,148 hold buffers against 4,610, 79,047 cells against 87,584: clock gating of enabled registers in synthesis, hold repair with delay cells from the tree on only, scan order by clock arrival, tree without the builder's padding, stray registers regrouped to a nearer leaf, hold buffers with slack to spare removed before the later hold repairs, ECO margins for setup, slew and capacitance, cells without a load removed; RTL and bench unchanged |
| 1.1 | 317dd59 (RTL of 35f3831, views of 0259380) | r18 (RTL of 35f3831, flow of 2b602cf), release run on its build; r19, one `make signoff` of 317dd59 from a clean checkout, identical to r18, and the release run on its build | SIGNOFF PASS (r18 release run and r19 release run: 30 passed with lock, rebuilt, rtl and record; r19 in-run: 29 passed). Accepted: every target of the specification met, balance and latency included; the plan's skew target is missed | the lane's alignment shifts by 1 to 8 moved from s4 into s3; every cell of the netlist drives a load (397 cells without one in the final netlist of r16); the flow repairs the lane and barycentric pipelines to a setup floor; `make signoff` builds the views as one of its checks |

The specification accepts the block when it signs off at its targets and the
latency and balance checks pass. Release 1.1 signs off and meets every target
of the specification, the balance and latency checks included (r18, rebuilt
by r19), so it is accepted. The clock skew of 44.7 ps misses only the plan's
own target of 40 ps. Release 1.2 (r33, rebuilt and signed off by r34) meets the same targets and release
1.2's own targets for power, hold buffers and cells; its clock skew of
59.9 ps misses the plan's 40 ps by more than 1.1's did (signoff/pending).
Release 1.3 (r37, rebuilt by r38) meets every target of the specification, its insertion
delay of 342.0 ps included, and its clock skew of 56.0 ps misses the plan's
40 ps (signoff/pending). Since the project's own clock check fails on that
skew, release 1.3 is not signed off.

## Release 1.3

Release 1.3 mends the ports and models of release 1.2 on the same die and
pins, with one new layout, made by run r37 and rebuilt by run r38
([runs/r37_release.rst](runs/r37_release.rst),
[runs/r38_release.rst](runs/r38_release.rst)):

- `tri_ready` and `quad_valid` are each their flop ANDed with the
  synchronized core reset, so that no beat or descriptor is taken at the
  third `clk` edge after `rst_n` falls, where the core reset acts. The
  testbench's run `resets` checks it and failed two checks on release 1.2's
  RTL;
- each lane's coefficient and weight-pair selects have eight register copies
  in `tsi_issue`, kept apart from `parity` and `half`, so that no register
  that drives the lanes has more than 32 sinks. Release 1.2's synthesis had
  merged its copies, and the selects drove up to 103 sinks outside the reach
  of `scripts/check_fanout.tcl`, which now also counts registers whose sinks
  lie mostly in the lanes or the barycentric unit;
- each corner has an early timing model, `lonavala_tsi_CORNER_early.lib`,
  to be read as the minimum library of the corner, and
  `scripts/check_model.tcl` fails on early output or derated input hold
  slack that a model shows over the block's
  ([doc/integration.rst](doc/integration.rst), Timing models);
- the tree stage's balancing judges each part of the tree by every register
  below it, and takes back a delay buffer that makes a part the latest
  (`flow/clock_tree.tcl`);
- a threshold swap stage after the ECO's route takes the last setup misses
  with SLVT cells of the same footprint, and the last hold misses by slowing
  a data cell to RVT or LVT of the same footprint (`flow/eco_swap.tcl`).

## Release 1.2

Release 1.2 asks for at most 31.10 mW outside the memory macros in the
workload at TT (10% under release 1.1's 34.56 mW), at most 2,305 hold
buffers, fewer cells than 1.1's 87,584, and every target of 1.1 held on the
same die and pins, with the SDC's uncertainty, on-chip variation and memory
derates unchanged. [runs/r22_power.rst](runs/r22_power.rst) measured where
1.1's power goes: 56% of it in the clock (tree 9.57 mW, register clock pins
9.85 mW), and 4,334 free-running registers that change on fewer than one
cycle in twenty. Release 1.2 gates enabled registers in synthesis
([runs/r24_clock_gating.rst](runs/r24_clock_gating.rst)), repairs hold with
delay cells from the tree on only
([runs/r27_hold_margin.rst](runs/r27_hold_margin.rst)), orders the scan
chains by clock arrival, regroups stray registers to a nearer leaf
([runs/r29_leaf_regroup.rst](runs/r29_leaf_regroup.rst)) and removes hold
buffers with slack to spare before the later hold repairs
([runs/r30_hold_removal.rst](runs/r30_hold_removal.rst),
[runs/r32_eco_trial.rst](runs/r32_eco_trial.rst)). The RTL and the bench are
those of 1.1. The candidates before it, r26, r28 and r31, did not sign off
([runs/r26_candidate.rst](runs/r26_candidate.rst),
[runs/r28_candidate.rst](runs/r28_candidate.rst),
[runs/r31_candidate.rst](runs/r31_candidate.rst)).

| target | r18 (release 1.1) | r33 (release 1.2) | source |
|---|---|---|---|
| power outside the macros, at most 31.10 mW | 34.56 mW: clock 9.61, registers 14.81, logic 10.14 | **28.94 mW** (-16.3%): clock 7.88, registers 11.29, logic 9.77; by class tree 7.80, gates 0.08, register clock pins 6.60, register data 4.70, logic 9.67, hold buffers 0.10 | sign-off `power`, `scripts/power_breakdown.py` |
| power by sign-off group, with the macros | clock 9.61, registers 14.81, logic 10.14, macros 46.82 mW (estimate); total 81.37 mW, 1.33 mW of it leakage | clock 7.88, registers 11.29, logic 9.77, macros 46.85 mW (estimate, unchanged); total 75.78 mW, 1.30 mW of it leakage | sign-off `power` |
| hold buffers, at most 2,305 | 4,610 (all BUFx2) | **2,148** (2,147 HB4xp67, 1 BUFx2): functional 839, memory pins 686, scan across leaves 431, ports 187, scan within a leaf 5 | `scripts/hold_buffers.tcl`, `scripts/hold_classes.py` |
| cells below 87,584 | 87,584 | **79,047** (synthesized 77,716) | sign-off `placed_cells`, `synth_cells` |
| setup and hold not negative, every corner and mode | +8.2 ps SS, +8.8 ps FF | setup +1.5 ps at SS in func (TNS 0), +5,621 ps in shift; hold +6.1 ps at FF in both modes, +14.6 ps at TT, +23.2 ps at SS | sign-off `slack` |
| stage spreads within 80 ps | lane 40.4, barycentric 23.7 ps | lane 38.9, barycentric 13.8 ps | `scripts/check_balance.tcl` |
| register fan-out at most 32 | 27 / 22 | 27 / 22 | `scripts/check_fanout.tcl` |
| insertion delay at most 350 ps | 336.2 ps | 346.0 ps | `scripts/check_clock.tcl` |
| clock slew at TT, at most 60 ps | 59.25 ps | 46.9 ps, 0 of 11,576 pins over | sign-off `clocks` |
| clock skew (plan 40 ps, pending) | 44.7 ps (sign-off `clock_skew` 40.3 ps) | 59.9 ps (sign-off `clock_skew` 53.3 ps) | `scripts/check_clock.tcl` |
| IR drop under 3% per rail | VDD 1.21%, VSS 1.29% | VDD 1.30% (9.08 mV), VSS 1.33% (9.33 mV) | sign-off `ir` |
| SLVT at most 35% | 22.9% | 22.3% | `scripts/check_vt.tcl` |
| no cell without a load | 0 | 0 | `scripts/check_unloaded.tcl` |
| die and pin edges | 216.432 x 146.880 um | the same die and pins (abstract equal to release 1.1's) | sign-off `rebuilt`, `scripts/check_floorplan.tcl` |
| DRC, LVS | clean, pass | deck clean (258 rules), 0 router violations; LVS pass | sign-off `drc`, `lvs` |
| latency, throughput | 11 cycles, 250 per 1,000 | 11 cycles for every quad, 250 fragments per 1,000 cycles | sign-off `bench` |

[runs/r33_release.rst](runs/r33_release.rst) has the whole comparison with
r18: power by class and by unit, hold buffers by class and stage, and every
stage's slack in both units.

## Targets and results (release 1.3, runs r37 and r38)

| target | requirement | result | source |
|---|---|---|---|
| core clock, setup | 909 ps at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | +9.4 ps at SS in func mode, TNS 0 (the threshold swap swapped no cell to SLVT); +177.3 ps at TT, +254.0 ps at FF; shift +5,601.6 ps at SS (r37) | sign-off `slack` |
| hold | met at FF, 10 ps uncertainty | +1.4 ps at FF in both modes, after the threshold swap slowed one cell; +15.4 ps at TT, +27.8 ps at SS (r37) | sign-off `slack` |
| ring clock | 4 ns, asynchronous | met in both modes (r37) | sign-off `slack` |
| core insertion delay | at most 350 ps at SS, every sink | 342.0 ps at SS, extracted, at `u_input/port_data[115]` (r37, `scripts/check_clock.tcl`; release 1.2: 346.0 ps); sign-off's mean arrival 290.3 ps | `scripts/check_clock.tcl` |
| clock skew | 40 ps (the plan's target) | 56.0 ps at SS, extracted, late arrivals, 286.0 to 342.0 ps (r37, **miss**; release 1.2: 59.9 ps); sign-off's own `clock_skew` figure is 47.5 ps | `scripts/check_clock.tcl` |
| clock slew | at most 60 ps at TT on every clock pin | 58.1 ps at `u_setup_attr/s1_big[0][20]` (r37; release 1.2: 46.9 ps) | sign-off `clocks` |
| port budgets | 450 ps triangle, 360 ps descriptor and varying, 1.6 ns ring | met; port-register skew 24.8 ps against 45.5 ps at SS (`constrained`, `sdc`, `clocks` pass, r37) | sign-off |
| throughput | 275 M eight-component fragments/s per core | 250 fragments per 1000 cycles (275 M/s at 1.1 GHz) in the bench run `workload` (r37) | sign-off `bench` |
| latency | at most 14 cycles, identical for every quad | 11 cycles, spread 0, in every bench run (r37) | sign-off `bench`, `goals` |
| stage balance | each stage within 80 ps of the worst, lane and barycentric unit, routed at SS | lane 34.1 ps, barycentric unit 16.7 ps, extracted (r37) | `scripts/check_balance.tcl` |
| register fan-out | at most 32 in the lane and barycentric pipelines | 28 into the lanes, 24 into the barycentric unit, counting every register with most of its sinks there, the select copies of `tsi_issue` included (r37) | `scripts/check_fanout.tcl` |
| modes | functional and scan shift at 100 MHz | both timed by sign-off at SS, TT and FF (r37), and by the flow at SS and FF in every stage | sign-off, flow |
| full scan | every flop in a chain | 24 chains of 11,602 scan flops; shift simulation on the final netlist 24 of 24 passed (r37) | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset; no port takes a transfer while the logic behind it is in reset | 267 samples, 0 unknown (r37); the bench run `resets` checks `tri_ready` and `quad_valid` low from the third `clk` edge after `rst_n` falls and `vary_valid` from the fourth, and passes | `scripts/xcheck.sh`, sign-off `bench` |
| outline | about 1.5:1 at 54% starting utilization | die fixed at 216.432 x 146.880 um (31,790 um2, aspect 1.474), as in release 1.1; starting utilization 51.30%, placed 56.10% (r37) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7 (`routing` passes, r37); the grid also has straps on M5 to M7 below the M8 and M9 mesh | sign-off `routing` |
| static IR drop | under 3% per rail | 1.26% (8.85 mV), the worse rail (r37) | sign-off `ir` |
| DRC | no class of error beyond a stock block's | `drc` passes, 0 violations; 0 router violations (r37) | sign-off `drc` |
| LVS | clean | pass (r37) | sign-off `lvs` |
| Vt mix | SLVT at most 35% of cells | 21.4% of 78,094 cells: 17,975 LVT, 43,397 RVT, 16,722 SLVT (r37) | `scripts/check_vt.tcl` |
| size | about 50,000 cells (locked limit 100,000) | 76,947 synthesized cells, 11,602 registers; 78,094 placed cells in the final database (r37) | sign-off `size` |
| coverage | 90% of lines and branches | 99.62% of lines, 98.15% of branches (r37) | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 100% and 95% of the control mutants (r37) | sign-off `mutants` |
| power | release 1.2: at most 31.10 mW outside the memory macros at TT in the workload | 75.57 mW at TT in the workload: clock network 7.82, registers 11.27, logic 9.64, memory macros 46.84 mW (estimate), leakage 1.29 mW included; 28.73 mW outside the macros (r37; release 1.2: 28.94 mW); the split by class and unit was not run for r37 | sign-off `power` |
| cells without a load | every cell serves the function | 0 in the final database (r37) | `scripts/check_unloaded.tcl` |
| hold buffers | release 1.2: at most 2,305 | 1,995 in the final database (r37; release 1.2: 2,148); the split by path and stage was not run for r37 | `scripts/hold_buffers.tcl` |
| CI | about 20 minutes | **24.3 minutes** (1,460 s, 7 passed) on 1e069e9, alone on the machine in a fresh clone with an empty HOME at the default 6 + 8 threads, where the flow lane took 1,369 s and the mutants 1,038 s: **over the aim**; 22.7 minutes (1,362 s, 7 passed) on 244c4ee in the same way (flow lane 1,286 s); 20.4 minutes (1,225 s) in the CI of 9dad688's landing, whose machine and load are not known here; release 1.2: 20.1 minutes (1,203 s) on 84e96e1 alone on the machine | `.ci/run` |

The cell count is well above the customer's estimate, mainly because the
exact three-term sum needs a 105-bit window with three shifters in each lane;
[runs/r01_synthesis.rst](runs/r01_synthesis.rst) has the count per unit.
LANES stays at 2, the smallest count that meets the throughput. The block is
flat, with no hardened partition inside it, so the requirement for flat
timing across a hierarchy does not apply.

## What is closed and what is open

Closed at this commit:
- the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst), [doc/units.rst](doc/units.rst)), the physical plan ([doc/floorplan.rst](doc/floorplan.rst)), the integration notes ([doc/integration.rst](doc/integration.rst)), the verification plan ([doc/verification.rst](doc/verification.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst)); the reset windows, STATUS bits and configuration outcomes at the ports are stated in the interface and integration notes;
- the RTL, with release 1.3's reset gating of `tri_ready` and `quad_valid` and the eight select copies per lane; the testbench's run `resets` passes on it in the bench, at gate level and with no mutant on (r37);
- the flow from synthesis to GDS, with the tree's balancing by every register below each part, the threshold swap after the ECO's route for setup and hold, the hand-off views with early models and a check of each, and `make signoff` as one command that builds the views and runs the sign-off command and every own check;
- the sign-off command's verdict on release 1.3: SIGNOFF PASS, 30 checks passed, with `--release`, in r38, one `make signoff` of a clean checkout of 9dad688 ([runs/r38_release.rst](runs/r38_release.rst)); `record` compared its figures with [runs/signoff.csv](runs/signoff.csv) and found each within its 2%;
- every target of the specification on r37: setup, hold, insertion delay (342.0 ps), slew and capacitance, clock slew, port budgets, IR drop, DRC, LVS, equivalence, `rtl`, routing, crossings, gate-level simulation, the bench, coverage, mutants, power, balance, fan-out, latency and throughput;
- the own checks of r37 but the clock check: scan shift through all 24 chains, four-state reset, utilization, Vt mix, stage balance (lane 34.1 ps, barycentric 16.7 ps), register fan-out (28 and 24), hold buffer count (1,995), cells without a load (0), throughput and latency;
- the hand-off views of r37's final database (GDS, LEF, SS and FF models with their early models, netlist, SPEF, SDC per mode and corner), each with its check passed; the abstract and the four models are committed in `views/` and held to the build by sign-off's `rebuilt`.

Open (release 1.3 is not signed off):
- the clock skew, 56.0 ps in r37 and r38 against the plan's 40 ps, so `scripts/check_clock.tcl` fails and `make signoff` exits non-zero ([signoff/pending](signoff/pending); release 1.2: 59.9 ps, release 1.1: 44.7 ps). The tree is balanced on estimated parasitics, on which it spreads over 38.8 ps;
- CI: 24.3 minutes on 1e069e9 alone on the machine (flow lane 1,369 s), 22.7 minutes on 244c4ee (flow lane 1,286 s) and 1,225 s (20.4 minutes) in the CI of 9dad688's landing, all over the 20-minute aim; release 1.2's figure was 20.1 minutes (84e96e1);
- hold at FF is +1.4 ps in r37 (release 1.2: +6.1 ps), and it rests on the threshold swap's slowing of one cell; clock slew at TT is 58.1 ps against 60 ps;
- [runs/signoff.csv](runs/signoff.csv) holds the figures of r35, an earlier layout of release 1.3's RTL, which the release runs of r37 and r38 found within 2%; it was not written again from r37;
- the split of r37's power by class and unit and of its hold buffers by path and stage was not run;
- the floorplan check holds the die of release 1.1 and a starting utilization of at most 54%: the netlist starts at 51.30% on that die;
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
| `make signoff` | the layout, then the hand-off views, the sign-off command and every own check as steps of `scripts/signoff_all.sh`, each run even when one before it failed, with a table of results; it fails if any of them failed |
| `make check-placed`, `make check-clock`, `make check-routed` | floorplan, Vt mix, fan-out, stage balance and clock checks |
| `tb/run.sh` | the top-level testbench on its own |
| `scripts/scan_shift.sh [database]` | scan shift simulation through every chain |
| `scripts/power_sim.sh database` | the bench's workload on a database's gate-level netlist, and each net's toggle rate from it |
| `scripts/power_estimate.tcl` | power at TT by class and unit from that activity or sign-off's, for judging a change before sign-off |
| `scripts/power_breakdown.py`, `scripts/hold_classes.py` | power by class and unit from sign-off's table, and hold buffers by path, stage and scene |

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
| `views/` | the committed abstract and SS and FF timing models with their early models, of r37, as `make update-views` copies them from `build/handoff/` |
