# Lonavala-TSI

Lonavala-TSI is the triangle setup and barycentric attribute interpolator of a
shader core. It takes snapped triangles with up to 32 FP32 attributes per
vertex on a 128-bit stream, sets up exact edge equations and the reciprocal of
the doubled area, walks each triangle in 8x8 tiles and returns every covered
2x2 quad as a 64-bit descriptor followed by its attributes, interpolated with
one rounding and widened to FP32. It is one flat ASAP7 hard macro,
`lonavala_tsi`, clocked at 1.1 GHz (909 ps), with six 256x32 and two 64x256
SRAM macros and two interpolation lanes.

![placed layout, run r03](runs/r03_place.png)

The picture is the placed design of run r03: cells by threshold flavour (LVT
blue, RVT green, SLVT red), the record store in the north corners, the
coefficient banks in the south corners and the M9 supply straps.

**Status.** The design is not signed off. RTL, reference model, testbench,
constraints and the flow through placement are in place. The clock tree and
routing stages exist and have run once on an older placement (r06), with the
tree over its insertion cap and detailed routing not converged; the hand-off
views and the first whole sign-off run are the open work. Every figure below names the run that gave it; runs r01 to r03 used the
RTL of the commits given in [runs/runs.rst](runs/runs.rst).

## Targets and results

| target | requirement | result | source |
|---|---|---|---|
| core clock | 909 ps at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | placed WNS +1.4 ps, TNS 0, ideal clocks | r05 |
| hold | met at FF, 10 ps uncertainty | 0 violations with `func.sdc`, ideal clocks | r03 |
| ring clock | 4 ns, asynchronous | slack +1,845 ps | r03 |
| core insertion delay | at most 350 ps | 320 to 399 ps, skew 79 ps (**miss**) | r06 (first tree, older RTL), `scripts/check_clock.tcl` |
| port budgets | 450 ps triangle, 360 ps descriptor and varying, 1.6 ns ring | in the SDC; `sdc` and `constrained` pass in the early sign-off run | early run on r03's stitched database |
| throughput | 275 M eight-component fragments/s per core | 250 fragments per 1000 cycles (275 M/s at 1.1 GHz) | bench run `workload` |
| latency | at most 14 cycles, identical for every quad | 11 cycles, spread 0 | every bench run |
| stage balance | each stage within 80 ps of the worst, lane and barycentric unit | barycentric 41.9 ps (pass); lane 101.0 ps (**miss**) | r05, `scripts/check_balance.tcl` |
| register fan-out | at most 32 sinks in the lane and barycentric unit | largest 24 in the lane and 22 in the barycentric unit (pass) | r05, `scripts/check_fanout.tcl` |
| modes | functional and scan shift at 100 MHz | `func.sdc` and `shift.sdc` pass the early sign-off run | early run |
| full scan | every flop in a chain | 24 chains, 10,970 scan flops, shift simulation 24 passed | r02, `scripts/scan_shift.sh` |
| clock gating | | 12 integrated clock gates | r03 synthesis |
| outline | about 1.5:1 at 54% starting utilization | die 216.864 x 146.880 um, 54.0% | r05 |
| pin sides and layers | triangle north, descriptor and varying south, ring west; signals M1 to M7, power M8 and M9 | pass | r03, `scripts/check_floorplan.tcl` |
| static IR drop | under 3% per rail | not measured | |
| Vt mix | SLVT at most 35% of cells | 23.2% | r03, `scripts/check_vt.tcl` |
| size | about 50,000 cells (locked limit 100,000) | 85,959 synthesized cells | r05 synthesis |

The cell count is well above the customer's estimate, mainly because the
exact three-term sum needs a 105-bit window with three shifters in each lane;
[runs/r01_synthesis.rst](runs/r01_synthesis.rst) has the count per unit.
LANES stays at 2, the smallest count that meets the throughput.

## What is closed and what is open

Closed at this commit:
- the specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst), [doc/units.rst](doc/units.rst)), the physical plan ([doc/floorplan.rst](doc/floorplan.rst)) and the review table ([doc/design_review.rst](doc/design_review.rst));
- the bit-exact reference model and its directed checks, every RTL unit and its unit testbench;
- the top-level testbench (ten runs, all passing), with mutants over the sign-off tool's bars;
- constraints for both modes, and the flow through placement with its check scripts.

Open:
- lane stage balance (RTL re-cut under way);
- the clock tree (insertion delay over 350 ps in r06), detailed routing, GDS, hand-off views and the first whole sign-off run;
- IR drop, power, coverage, gate-level simulation, equivalence and DRC/LVS, which need the routed layout.

## Tools

The project needs the `signoff` command, which is the sign-off of this block:
only its verdict SIGNOFF PASS counts as signed off. It also needs
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), OpenROAD, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout and Python 3 with
NumPy.

## Running

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,mutants`, the model's directed checks, the four-state reset check, the flow through global placement with the constraint, floorplan and scan checks, and `signoff run --early` on the placed database |
| `make place` | synthesis, floorplan, scan replacement, power grid, global placement, scan stitching and placement |
| `make check-placed` | floorplan, Vt mix, fan-out and stage balance on the placed database |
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
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, physical plan, verification plan and review table |
| `runs/` | the run table and records |
