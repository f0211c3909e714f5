# Lonavala-TSI

Lonavala-TSI is the triangle setup and barycentric attribute interpolator of a
shader core. It takes snapped triangles with up to 32 FP32 attributes per
vertex on a 128-bit stream, sets up exact edge equations and the reciprocal of
the doubled area, walks each triangle in 8x8 tiles and returns every covered
2x2 quad as a 64-bit descriptor followed by its attributes, interpolated with
one rounding and widened to FP32. It is one flat ASAP7 hard macro,
`lonavala_tsi`, clocked at 1.1 GHz (909 ps), with six 256x32 and two 64x256
SRAM macros and two interpolation lanes.

![routed layout, run r18](runs/r18_route.png)

The picture is the routed and filled layout of run r18 after its ECO: cells
by threshold flavour (LVT blue, RVT green, SLVT red), the record store in the
north corners, the coefficient banks in the south corners and the M9 supply
straps.

**Status.** Release 1.1 (317dd59) is the accepted release, and `views/` still
holds its models. Release 1.2, power recovery outside the memories with
every target of 1.1 held, is in progress and **not signed off**: this
checkout's flow differs from 1.1's (see [Release 1.2](#release-12-in-progress)).
Its third candidate run, r31 on ead3531, stopped in the
timing ECO with a global-route error in the new removal of spare hold
buffers, so it has no verdict. The removal was corrected (dfdd119), and
trial r32 finished r31's layout with it: five checks of sign-off run with
`--only` (slack, clocks, electrical, power, ir) all passed, with 28.94 mW
outside the macros against 34.56 mW in release 1.1 (-16.3%), setup +1.5 ps
at SS, hold +6.1 ps at FF, clock slew at TT 46.9 ps, 2,148 hold buffers and an
insertion delay of 346.0 ps ([runs/r32_eco_trial.rst](runs/r32_eco_trial.rst)).
A trial is not a release: release 1.2 still needs one uninterrupted
`make signoff` of this flow and the `--release` run. The second candidate
r28 ended SIGNOFF FAIL on the clock slew at TT (81.7 ps). The RTL and the
bench are those of 1.1. The rest of this paragraph and the targets table are
release 1.1's.

Release 1.1's RTL is that of 35f3831 and its views are those of run r18. Run r19 rebuilt it as a new user would: one
uninterrupted `make signoff THREADS=10 signoff_args=--record` in a clean
checkout of 317dd59 with the locked files beside it, in 3 hours 10 minutes
([runs/r19_clean_build.rst](runs/r19_clean_build.rst)). Its sign-off step
ended **SIGNOFF PASS** with 29 checks passed (lock, rebuilt 3 of 3 and rtl
among them; record is written, not compared, in a run with `--record`, and
the file it wrote equals the committed one). Every database from the
floorplan to the final one equals r18's byte for byte, and the abstract and
both models equal `views/`. The `--release` run on r19's build then ended
**SIGNOFF PASS** with 30 checks passed, record 19 of 19 included, in 35
minutes at 11 threads. The design meets every target of the specification.
Setup is met by 8.2 ps at SS and hold by 8.8 ps at FF in both modes, with no
slew or capacitance miss, IR drop at 1.21% (VDD) and 1.29% (VSS), the deck
clean and LVS and equivalence passing. The lane's stages lie within 40.4 ps
of each other and the barycentric unit's within 23.7 ps, against 80 ps, and
the latency is 11 cycles for every quad. Every cell of the final netlist
drives a load. Of the own checks, 12 passed and one failed: the clock skew
of 44.7 ps misses the plan's target of 40 ps, so `make signoff` exits
non-zero. Every figure names the run that gave it;
[runs/runs.rst](runs/runs.rst) gives each run's commit.

## Releases

Tags are not carried with the repository, so each release is named here by
its commit.

| version | commit | run | verdict | what changed |
|---|---|---|---|---|
| 1.0 | 7b75d1e (the README of a8cfa69 with the CI figure) | r16 on 81754f9, release run on its build | SIGNOFF PASS (30 passed with lock, rebuilt and record). Not accepted: the lane's stage spread was 136.1 ps against 80 ps | first complete block |
| 1.2 | not released | r31 on ead3531, one `make signoff` from a clean checkout, stopped in the ECO; r28 on f3fe3c6 and r26 on c322b65 before it | r31: no verdict (stopped in the ECO); r28: SIGNOFF FAIL (27 passed; clocks and rebuilt failed); r26: SIGNOFF FAIL (26 passed; slack, electrical and rebuilt failed) | clock gating of enabled registers in synthesis, hold repair with delay cells after the tree only, scan order by clock arrival, tree without the builder's padding, ECO margins for setup, slew and capacitance, cells without a load removed, stray registers regrouped to a nearer leaf, hold buffers with slack to spare removed before the hold repairs of global routing and the ECO |
| 1.1 | 317dd59 (RTL of 35f3831, views of 0259380) | r18 (RTL of 35f3831, flow of 2b602cf), release run on its build; r19, one `make signoff` of 317dd59 from a clean checkout, identical to r18, and the release run on its build | SIGNOFF PASS (r18 release run and r19 release run: 30 passed with lock, rebuilt, rtl and record; r19 in-run: 29 passed). Accepted: every target of the specification met, balance and latency included; the plan's skew target is missed | the lane's alignment shifts by 1 to 8 moved from s4 into s3; every cell of the netlist drives a load (397 cells without one in the final netlist of r16); the flow repairs the lane and barycentric pipelines to a setup floor; `make signoff` builds the views as one of its checks |

The specification accepts the block when it signs off at its targets and the
latency and balance checks pass. Release 1.1 signs off and meets every target
of the specification, the balance and latency checks included (r18, rebuilt
by r19), so it is accepted. The clock skew of 44.7 ps misses only the plan's
own target of 40 ps.

## Release 1.2 (in progress)

Release 1.2 asks for at most 31.10 mW outside the memory macros in the
workload at TT (10% under release 1.1's 34.56 mW), at most 2,305 hold
buffers, fewer cells than 1.1's 87,584, and every target of 1.1 held on the
same die and pins. [runs/r22_power.rst](runs/r22_power.rst) measured where
1.1's power goes: 56% of it in the clock (tree 9.57 mW, register clock pins
9.85 mW), and 4,334 free-running registers that change on fewer than one
cycle in twenty.

| target | r18 (release 1.1) | r28 (candidate, f3fe3c6) | r32 (trial on r31's layout, partial sign-off) | source |
|---|---|---| --- |---|
| power outside the macros, at most 31.10 mW | 34.56 mW: clock 9.61, registers 14.81, logic 10.14 | **28.98 mW** (-16.2%): clock 7.93, registers 11.28, logic 9.76 (tree 7.86, gates 0.08, clock pins 6.60, register data 4.68, logic 9.67, hold buffers 0.10); r26: 28.92 mW | **28.94 mW** (-16.3%): clock 7.88, registers 11.29, logic 9.77 (tree 7.80, gates 0.08, clock pins 6.60, register data 4.70, logic 9.67, hold buffers 0.10) | sign-off `power`, `scripts/power_breakdown.py` |
| memory macros (estimate, unchanged) | 46.82 mW (total 81.37 mW) | 46.85 mW (total 75.82 mW) | 46.85 mW (total 75.78 mW) | sign-off `power` |
| hold buffers, at most 2,305 | 4,610 | **2,440** (miss by 135; r26 2,398) | **2,148**: functional 839, memory pins 686, scan across leaves 431, ports 187, scan within a leaf 5 | `scripts/hold_buffers.tcl` |
| cells below 87,584 | 87,584 | 79,374 | not measured | sign-off `placed_cells` |
| setup and hold not negative | +8.2 ps SS, +8.8 ps FF | +3.8 ps SS (func), +5,623 ps (shift), +7.0 ps FF | +1.5 ps SS (func), +5,621 ps (shift), +6.1 ps FF | sign-off `slack` |
| stage spreads within 80 ps | lane 40.4, barycentric 23.7 ps | lane 65.1, barycentric 25.9 ps | lane 38.9, barycentric 13.8 ps | `scripts/check_balance.tcl` |
| register fan-out at most 32 | 27 / 22 | 27 / 22 | 27 / 22 | `scripts/check_fanout.tcl` |
| insertion delay at most 350 ps | 336.2 ps | **354.9 ps** | **346.0 ps** | `scripts/check_clock.tcl` |
| clock slew at TT, at most 60 ps | 59.25 ps | **81.7 ps** on 5 clock pins | **46.9 ps**, 0 pins over | sign-off `clocks` |
| clock skew (plan 40 ps, pending) | 44.7 ps | 66.7 ps | 59.9 ps (sign-off `clock_skew` 53.3 ps) | `scripts/check_clock.tcl` |
| IR drop under 3% per rail | VDD 1.21%, VSS 1.29% | VDD 1.35%, VSS 1.33% | VDD 1.30%, VSS 1.33% | sign-off `ir` |
| SLVT at most 35% | 22.9% | 22.2% | 22.3% of 79,047 cells | `scripts/check_vt.tcl` |
| no cell without a load | 0 | 0 | 0 | `scripts/check_unloaded.tcl` |
| slew and capacitance | met | met (worst 293.9 ps at SS against 320 ps) | met (worst 289.5 ps at SS) | sign-off `electrical` |
| DRC, LVS | clean, pass | clean, pass; 0 router violations | not run; 0 router violations | sign-off |
| latency, throughput | 11 cycles, 250 per 1,000 | 11 cycles, 250 per 1,000 | not run | sign-off `bench` |

[runs/r28_candidate.rst](runs/r28_candidate.rst) has the whole comparison
with r18 and r26, power by unit and hold buffers by class and stage among it.
r28 corrected r26's misses in setup, slew and capacitance and cells without a
load, and left three: a leaf cluster about 73 um wide whose clock slew at TT
was 81.7 ps, an insertion delay of 354.9 ps, and 2,440 hold buffers, 1,902 of
them with 30 ps or more of hold slack. The tree stage now moves registers more
than 30 um from their leaf buffer to a nearer leaf of the same root, and the
global routing stage and the ECO remove hold buffers whose slack, less their
own delay, keeps 25 and 20 ps. The third candidate r31 (ead3531,
[runs/r31_candidate.rst](runs/r31_candidate.rst)) regrouped 16 registers,
reached 346.3 ps of insertion delay after detailed routing, and read 48.8 ps
of clock slew at TT there by the short script of that record (not by
sign-off); it had 1,667 hold buffers after global routing (r28: 1,840), and
stopped in the ECO when the resizer's `remove_buffers` met GRT-0703. The
removal now edits the database (dfdd119), and trial r32 finished r31's layout
with it, with the figures in the r32 column above: every target that it
measured is met, the setup slack at SS by only 1.5 ps. The removal took
out 52 buffers in all (30 at global routing, 22 in the ECO); most of the drop
from r28's 2,440 to 2,148 came with the tree stage (1,588 buffers against
1,736) and a smaller ECO repair, whose causes were not traced.
Trial r30 ([runs/r30_hold_removal.rst](runs/r30_hold_removal.rst)) ran the
same flow to global routing beside r31: of 1,311 hold buffers with 25 ps or
more of slack only 30 could go, since most owe their slack to their own delay.

## Targets and results (release 1.1)

| target | requirement | result | source |
|---|---|---|---|
| core clock, setup | 909 ps at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, extracted | +8.2 ps at SS in func mode (`u_bary/qw_retire` to `u_tile_scan/marker_count[0]`), TNS 0; +264.0 ps at TT, +307.8 ps at FF; shift +5,714 ps at SS (r18 after its ECO) | sign-off `slack` |
| hold | met at FF, 10 ps uncertainty | +8.8 ps at FF in both modes, +16.3 ps at TT, +25.9 ps at SS (r18) | sign-off `slack` |
| ring clock | 4 ns, asynchronous | met in both modes (r18) | sign-off `slack` |
| core insertion delay | at most 350 ps at SS, every sink | 336.2 ps at SS, extracted (r18, `scripts/check_clock.tcl`); 282.6 to 327.3 ps in the model session of `make handoff` | `scripts/check_clock.tcl`, `flow/views.tcl` |
| clock skew | 40 ps (the plan's target) | 44.7 ps at SS, extracted, late arrivals, from `u_issue/entry[0][129]` at 291.5 ps to `u_tile_scan/row_value[2][11]` at 336.2 ps (r18 and r19, **miss**; 36.0 ps in trial r21, not landed); the model session also reads 44.7 ps, and sign-off's own `clock_skew` figure is 40.3 ps | `scripts/check_clock.tcl` |
| port budgets | 450 ps triangle, 360 ps descriptor and varying, 1.6 ns ring | met; port-register skew 10.8 ps against 45.5 ps at SS (`constrained`, `sdc`, `clocks` pass, r18) | sign-off |
| throughput | 275 M eight-component fragments/s per core | 250 fragments per 1000 cycles (275 M/s at 1.1 GHz) in the bench run `workload` (r18) | sign-off `bench` |
| latency | at most 14 cycles, identical for every quad | 11 cycles, spread 0, in every bench run (r18) | sign-off `bench`, `goals` |
| stage balance | each stage within 80 ps of the worst, lane and barycentric unit, routed at SS | lane 40.4 ps (s4 138.3 ps of slack to s8 178.6 ps), barycentric unit 23.7 ps (s1 133.2 ps to s2 156.9 ps), extracted (r18); r16: 136.1 ps and 62.9 ps | `scripts/check_balance.tcl` |
| register fan-out | at most 32 in the lane and barycentric unit | 27 in the lane, 22 in the barycentric unit (r18) | `scripts/check_fanout.tcl` |
| modes | functional and scan shift at 100 MHz | both timed by sign-off at SS, TT and FF (r18), and by the flow at SS and FF in every stage | sign-off, flow |
| full scan | every flop in a chain | 24 chains; shift simulation on the final netlist 24 of 24 passed (r18) | `scripts/scan_shift.sh` |
| reset | no control output unknown after reset | 267 samples, 0 unknown (r18) | `scripts/xcheck.sh` |
| outline | about 1.5:1 at 54% starting utilization | die fixed at 216.432 x 146.880 um (31,790 um2, aspect 1.474); starting utilization 53.62%, placed 58.36% (r18) | `flow/floorplan.tcl`, `scripts/check_floorplan.tcl` |
| layers | signals M1 to M7, power on M8 and M9 | signals on M2 to M7 (`routing` passes, r18); the grid also has straps on M5 to M7 below the M8 and M9 mesh | sign-off `routing` |
| static IR drop | under 3% per rail | VDD 1.21% (8.47 mV at `clkbuf_balance_59`), VSS 1.29% (9.02 mV at `clkbuf_memory_5`) (r18) | sign-off `ir` |
| DRC | no class of error beyond a stock block's | deck clean, 258 rules (r18) | sign-off `drc` |
| LVS | clean | pass (r18) | sign-off `lvs` |
| Vt mix | SLVT at most 35% of cells | 22.9% of 87,584 cells (r18) | `scripts/check_vt.tcl` |
| size | about 50,000 cells (locked limit 100,000) | 84,573 synthesized cells with the 8 macros, 11,579 registers (r18) | sign-off `size` |
| coverage | 90% of lines and branches | 99.62% of lines, 98.14% of branches (r18) | sign-off `coverage` |
| mutants | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 (r18); the survivor, 99, acts only while attribute setup stalls, which no port traffic causes (doc/verification.rst) | sign-off `mutants` |
| power | | 81.4 mW at TT in the workload, 46.8 mW of it in the macros (estimate, conservative by about 25 mW, see doc/floorplan.rst), 9.6 mW in the clock network (r18) | sign-off `power` |
| cells without a load | every cell serves the function | 0 in the final database (r18; 397 in r16) | `scripts/check_unloaded.tcl` |
| hold buffers | | 407 at placement, 3,793 at the tree, 207 at global route and 203 in the ECO, counted in each stage's database (the ECO's log line gives 34); 4,610 in the final database, every one a BUFx2 (r18, runs/r22_power.rst) | flow logs, `scripts/hold_buffers.tcl` |
| CI | about 20 minutes | 38.0 minutes (2,278 s, 7 passed) on 5dcef68, the flow with the hold buffer removal (its later commits change records, docs and the pending text only), at 3 + 3 threads beside trial r32's sign-off and analyses, in a fresh clone with an empty HOME; 17.4 minutes (1,041 s, 7 passed) on fadfe7c, with the tree stage's regrouping, at the default 6 + 8 threads alone on the machine in a fresh clone with an empty HOME; 17.3 minutes (1,037 s, 7 passed) on f3fe3c6, the flow of release 1.2's candidate r28, at 4 + 6 threads in a fresh clone with an empty HOME, beside trial r29; 22.3 minutes (1,336 s, 7 passed) on 2851249, the flow of release 1.2, at 4 + 6 threads beside trial r27, in a fresh clone with an empty HOME; 20.3 minutes (1,215 s, 7 passed) by `.ci/run` with an empty HOME in a fresh clone of 186f92a, alone on the machine at the default 6 + 8 threads, where the flow lane took 1,152 s and the mutants 823 s; 24 minutes (1,459 s, 7 passed) in the CI run of the landing of 317dd59; 29 minutes (1,760 s, 7 passed) on a fresh clone of 181ea5e at 3 + 4 threads beside the release run at 14 threads; 35 minutes (2,126 s) on 35f3831 at 3 + 2 threads beside r18; 28 minutes (1,703 s) on a8cfa69 alone on the machine at the default 6 + 8 threads, where global placement took about 1,220 s | `.ci/run` |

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
- the flow from synthesis to GDS with the sign-off modes in every stage, setup floors for the lane and barycentric pipelines, the timing ECO as a scripted stage on the routed database, the hand-off views with a check of each, and `make signoff` as one command that builds the views and runs the sign-off command and every own check even when one of them fails, with a summary (r19, one uninterrupted run from a clean checkout, 3 hours 10 minutes at 10 threads);
- the stage balance of the specification: lane 40.4 ps and barycentric unit 23.7 ps against 80 ps (r18), after the lane's alignment shifts by 1 to 8 moved into s3 (runs/r17_lane_cut.rst) and the flow's setup floors;
- every cell of the final netlist drives a load (r18, `scripts/check_unloaded.tcl`);
- on r18's build: setup, hold, slew and capacitance, IR drop, DRC, LVS, equivalence, routing, crossings, gate-level simulation, the bench, coverage, mutants and power; `rtl` with two `[[retimed]]` groups;
- the own checks of r18 but the skew: scan shift through all 24 chains, four-state reset, insertion delay, utilization, Vt mix, stage balance, register fan-out, cells without a load, throughput and latency;
- the hand-off views of r18's final database (GDS, LEF, SS and FF models, netlist, SPEF, SDC per mode and corner), each with its check passed; the abstract and both models are committed in `views/` and held to the build by sign-off's `rebuilt`.

Open (each with its figure in [signoff/pending](signoff/pending) where it is a target):
- release 1.2: no candidate has signed off. r28 ended SIGNOFF FAIL on the clock slew at TT (81.7 ps against 60 ps) and the views, with an insertion delay of 354.9 ps against 350 ps and 2,440 hold buffers against at most 2,305 (runs/r28_candidate.rst); r31, with the corrections for all three, stopped in the ECO (runs/r31_candidate.rst), and the corrected removal has run only in trials on r31's databases (r32: slack, clocks, electrical, power and ir passed with `--only`, 2,148 hold buffers, insertion delay 346.0 ps, setup +1.5 ps at SS). Next: one uninterrupted `make signoff` of this flow, its views under `[[rebuilt]]`, `runs/signoff.csv` and the `--release` run. The power target is met in r28 (28.98 mW against 31.10 mW);
- the floorplan check holds the die of release 1.1 and a starting utilization of at most 54%: the netlist of release 1.2 starts at 51.52% on that die, below the plan's 54%, since clock gating dropped the enable multiplexers;
- the clock skew, 44.7 ps against the plan's 40 ps (r18 and r19; 44.0 ps in r16), after gate cloning, balancing by delay buffers and the SRAM delays after balancing; a trim of the routed tree in the timing ECO reached 36.0 ps in trial r21 but took most of the setup and hold margin and was not landed ([runs/r20_clock_trim.rst](runs/r20_clock_trim.rst));
- CI: 38.0 minutes (2,278 s, 7 passed) on 5dcef68 at 3 + 3 threads beside a trial's sign-off, not timed alone on the current flow; 17.4 minutes (1,041 s) on fadfe7c alone at the default 6 + 8 threads and 17.3 minutes (1,037 s) on f3fe3c6 at 4 + 6 threads beside a trial, within the 20-minute aim; 20.3 minutes (1,215 s) alone on 186f92a at the default threads, 15 s over it; the flow lane through global placement sets the time;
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
| `views/` | the committed abstract and SS and FF timing models of r18, written by `make update-views` |
