# Saltoro-PEX curvilinear path and circle expander

The expander is one of the sixteen channels of the curvilinear data path of a
multi-beam mask writer. It reads path and arc records from a 128-bit
AXI4-Stream input, offsets each path into the closed outline of its polygon
and turns each arc or circle into evenly spaced chord points, and sends the
points to the fracture engine on a 128-bit AXI4-Stream output. It runs at
1.2 GHz at the SS corner (0.63 V, 100 C) of the ASAP7 kit and is hardened flat
as the level `expander`, with four `fakeram7_128x64` and four
`fakeram_256x128` macros.

![Unit map of the routed design, run T17](runs/t17/layout_small.png)

Unit map of run T17 after routing (filler grey): reader blue, issue cyan,
segment unit green, join unit red, arc unit purple, output packer orange,
register block brown, macros dark grey, keep-out black. A larger picture is
in `runs/t17/layout.png`.

**The present design is not signed off.** It repairs faults of release 1.1
that broke the requirements or the interface, and restores targets that
were checked more weakly than the requirements set them:

- Paths issue at one vertex every two cycles for every mix of record
  lengths at full input rate (1,999 cycles per 1,000 vertices in the
  workload's mixed-length phase, 1,990 for paths of two or three vertices),
  since the record queue holds 105 records and the record order 97 paths.
- Paths and arcs are processed side by side, so an arc between two paths
  no longer stops the vertex issue (934 cycles per 1,000 cycles of the two
  rates' work in the workload's mixed-kind phase, from 1,970). The left
  macros hold a ring for the left sides of paths and one for arc points.
  With an arc after every two-point path the issue keeps within the two
  rates' sum (893 per 1,000 with one lane, 943 with two), since the record
  queue holds 53 paths and the 52 arcs between them.
- Short arcs keep the lane busy (996 cycles x lanes per 1,000 points in the
  workload's short-arc phase, from 10,152), since the arc set-up accepts a
  record every second cycle.
- An exact 180-degree reversal gets its square end at every miter limit,
  and a join near a reversal places its miter, square-end and inner points
  at the exact geometry's points within the tolerance of specification
  section 6.4.
- `reg_ack` never rises for a request withdrawn before its acknowledge.
- The abstract leaves the monitor's keep-out open below M4 and a corridor
  to the north edge open on M5 and M7.
- The fan-out bound covers the output packer's write stages, and shift mode
  times `scan_en` and `test_mode` against their 2.25 ns budget.
- The counters `OUTPUT_STALLS` and `INPUT_WAITS` and `ID` 0x50450002 are
  part of the RTL.

The queues that hold an arc after every two-point path grew the netlist
to 340,728 cells and 44,525 um2 (run T23, synthesis and floorplan), so the
core was derived again at 54%: 381.942 x 252.72 um (die 386.262 x 257.04
um, 99,285 um2). The die exceeds sign-off's bound of 87,031 um2 and is
listed in `signoff/pending`. No layout of that netlist has been started.

The latest layout run is run T24 (`runs/t24_release.rst`), of commit
458a227 with the flow of commit f45d308 and the tree-stage hold margin of
commit f34a4ba. It holds the sharp join, paths and arcs side by side,
`reg_ack`, the abstract's keep-out and corridor, the fan-out set and the
shift budget of the list above, but not the arc-ring count, the even stops
of two lanes or the queues for an arc after every path, which landed while
it ran. T24 started at synthesis, since the databases of run T22 were lost
with its host. It repeated T22 through placement (-39.2 ps). With the
chains ordered by clock gate, its tree stage needed half of T22's hold
buffers and ended at -7.5 ps of setup with hold met at SS (+24.9 ps) and
FF (+7.0 ps). Its global route left no overflow (first pass: setup
-16.1 ps, hold -4.1 ps). **T24 stopped in the global-route stage's
repairs**, so the design has no routed layout, views or sign-off.

Release 1.1 (commit a6ca6df, run T17) is the last finished and signed-off
layout. The scripts and patches of the release 1.2 ECO (`eco/`) are not
needed by the present flow, and run at commit 4f61bb9.

## Targets

Each target of the requirements is listed below with its figure for the
present design and the run that measured it. RTL figures come from the
sign-off's bench on the RTL (`signoff run --only design,bench`, and
`coverage,mutants` in CI runs C14 and C16); layout figures from run T24,
which lays out the netlist of commit 458a227 (before the queues for an arc
after every path) and stopped in its global-route stage, and from run T22
(the same netlist) where T24 gives none. A target that no run has measured
on a routed database is open.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 833 ps, slack >= 0 | -39.2 ps after placement repair (TNS -10.1 ns, worst the record queue's store writes), -7.5 ps after the clock tree (TNS -0.0 ns), -16.1 ps at the global route's first pass (no overflow); the stage's repairs had not finished (T22: +0.057 ps after its setup repair) | T24 | open |
| Hold at SS, TT and FF | slack >= 0 | +24.9 ps at SS and +7.0 ps at FF after the clock tree, on placement estimates, with the chains ordered by clock gate and repaired with the test controls free (10,893 buffers); -4.1 ps on the global-route parasitics before that stage's hold repair, which had not run | T24 | open |
| Configuration clock, port budgets, modes | 200 MHz; 420 / 330 / 2,250 ps; `func`, `shift` | not measured on a routed database | -- | open |
| SLVT share | at most 25% of cells | 10.7% after placement, 10.6% on the stitched DEF; 15.9% at synthesis | T22 | met before routing |
| Starting utilization | 54% | 53.7% at the floorplan of the derived outline | T23 | met |
| Die area | sign-off bound 87,031 um2 | 99,285 um2, derived at 54% from the present netlist | T23 | missed, listed |
| Static IR drop | at most 2% per rail | not measured | -- | open |
| Vertex latency | constant, at most 48 cycles | 48 (min 48, max 48), bench on RTL | C14 | met on RTL |
| Path throughput, long paths | at most 2,000 cycles per 1,000 vertices | 1,999 | C14 | met on RTL |
| Path throughput, short paths | at most 2,000 | 1,990 (paths of 2 and 3 vertices) | C14 | met on RTL |
| Path throughput, mixed lengths | at most 2,000 over every record | 1,999 in the workload's mixed-length phase; no issue gap after the first vertex in five mixed streams, among them a full queue of 2-vertex paths ahead of a 256-vertex path (`tests/vertex/run_issue_rate.py`) | C14 | met on RTL |
| Paths and arcs mixed | issue span at most the two rates' work (1,000 per 1,000) | 934 in the workload's mixed-kind phase (C14); path, two-point arc, path in 14 cycles; arcs of 2 to 65 points between paths at 872, and runs with an arc after every path to every sixth path at 893 to 981 with one lane and 943 to 990 with two (`tests/vertex/run_mixed_kinds.py`); a circle ahead of 40 two-point paths and a 256-point path exceeds the work by 15%, since the short paths leave the reader no time to get ahead (2 listed misses) | C14, bench on RTL | met on RTL; circle ahead of short paths listed |
| Arc throughput, long arcs | at most 1,000 cycles x lanes per 1,000 points | 1,000 (one lane) | C14 | met on RTL |
| Arc throughput, short arcs | at most 1,000 | 996 (arcs of 2 to 9 points) | C14 | met on RTL |
| Squared join past the limit | two points on the outer side | every exact reversal squared at limits 2 to 3e38, and every join of 4,528 turns from 2^-19 to 2^-4 radian short of a reversal and of four listed records within the tolerance of specification section 6.4 on both sides (model tests, `joins` vectors, vertex unit test) | C14 | met on RTL |
| Chord error | at most e | 0.99987 e (model test); the CORDIC's own error stays listed | C14 | met |
| Vertex-register fan-out | at most 16 sinks, clones recorded | 0 of 17,562 vertex-pipeline registers over 16 sinks on the stitched DEF, largest 16 (`scripts/check_targets.py`, negative case caught, `runs/t22/netlist_checks.txt`); 2,051 clones of 735 registers; not checked on a routed database | T22 | met before routing |
| Scan chains, control outputs after reset | 16 chains shift; no X or Z | every one of the 16 chains, ordered by clock gate, shifts on T24's stitched netlist (`make scan-shift`; T22 likewise, `runs/t22/netlist_checks.txt`), and no control output is unknown after reset on the synthesized netlist (`scripts/reset_xcheck.py`); both negative cases caught; the final netlist not yet checked | T24 | met on the stitched netlist |
| Size | about 50,000 cells plus macros | 340,728 synthesized cells (the sign-off's size check allows logic cells up to 1.5 times its locked 320,000) | T23 | missed, listed |
| Mutants | 26 of 30, 14 of 20 | passed in CI run C14 with three survivors: `newton_factor` line 33 and `clock_gate` line 12, listed and argued, and `vertex_issue` line 441, which the record order probe catches (`tb/README.rst` section 9) | C14 | met |
| Coverage | 90% of lines and branches | passed in CI run C14 (9 of 9 items) | C14 | met |
| DRC, LVS, antenna, power | clean; reported | not run | -- | open |
| Abstract keep-out and corridor | open below M4; corridor on M5 and M7 | not run on the present outline | -- | open |

The misses are listed with their figures in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `model/` | bit-exact reference model and the vector generator |
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation model of `fakeram7_128x64` |
| `tb/` | self-checking top-level testbench |
| `tests/` | unit checks and the generated vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | floorplan check, layout picture, CI script |
| `signoff/` | sign-off configurations of both releases and the locked limits |
| `eco/` | the patches, stage scripts and sign-off configuration of the release 1.2 ECO, which run at commit 4f61bb9 and are outside the build |
| `runs/` | table of runs and their records |

## Tools

The project needs Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, Python 3 with pytest, numpy and mpmath, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the installed `signoff` command,
which is the project's sign-off. Only its verdict SIGNOFF PASS signs the design
off.

## Use

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the test command, run by `.ci/run`: model tests, vector check and unit checks, beside `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement (`make -k -j 4 ci-flow FLOW_THREADS=8`: the grid check, supplies, constraints and macros of the placed database, and the floorplan check on the scan stage, each with its negative case, and `signoff run --early` on the placed database, side by side). Detailed placement, stitching, the chains and the netlist checks run in `make signoff`. The survivor checks of `tests/survivors/` run there too, each with its negative form. A clean clone of 91b02e5 passed `.ci/run` with an empty HOME in 1,640 s on an otherwise idle machine (run C1, `runs/c1_ci_time.rst`; 1,542 s on 299cf1f), against the aim of 20 minutes; synthesis (13.7 min) and global placement (8.5 min) are the long pole, and the netlist and databases are those of release 1.1. A clean clone of 7c7e3d3, with the checks of the release 1.2 ECO then in CI, passed in 1,132 s on the host that replaced the earlier one (run C4, `runs/e2_release.rst`: 13 of its 15 cores); that host synthesizes about twice as fast, so the figure is not comparable with C1's. Each step prints its time |
| `make synth`, `make place`, `make route` | the flow up to a stage (synth, floorplan, pdn, grid-check, scan, global-place, clone, place, stitch, cts, grt, route, final), each stage saving its database in `build/expander/` |
| `make eco` | the ECO stage on the routed database (`build/expander/eco.odb`), which the final stage reads |
| `make gds`, `make views` | the GDS, and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/expander/views/` |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make check-targets` | the SLVT share and vertex-register fan-out of a stage's DEF (`TARGET_STAGE`, default `stitch`) |
| `make reset-xcheck` | the four-state reset check of the synthesized netlist (`RESET_NETLIST` for another) |
| `make scan-shift` | the scan-shift simulation of the stitched netlist, or of the final one once it exists |
| `make netlist-checks` | the three checks above, each followed by its `-negative` target, which must see its check fail |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` |
| `make power-corners` | the sign-off power check repeated at SS and FF (`signoff/expander_power_ss.toml`, `_ff.toml`), each with its own output folder |
| `make signoff` | rebuilds the design to GDS and the hand-off views, runs `signoff run` on `signoff/expander.toml` (every check, both modes, SS, TT and FF) with `--record`, then the project's own checks on the final database |

## Release 1.2

Release 1.2 added the counters `OUTPUT_STALLS` (0x16) and `INPUT_WAITS`
(0x17) and set `ID` to 0x50450002, as an ECO on the final database of
release 1.1. It was not signed off. Its patches, stage scripts and sign-off
configuration (`eco/`, with `eco/expander_eco1.toml`) run at commit
4f61bb9 (`make eco1` and `make signoff` there), and they are no longer part
of the build or CI. Run E2 (`runs/e2_release.rst`) rebuilt release 1.1
from a clean clone with every figure of run T17 and took the ECO through
its repair stage (setup +7.2 ps at SS, hold +11.0 ps at FF on its
extraction, 494 cells added) before the host that held it was replaced.
The counters and the new `ID` are now part of `rtl/` and the testbench,
and they are laid out with the rest of the design.

## Release 1.1

Release 1.1 is commit a6ca6df, on which run T17 ran (`runs/t17_release.rst`),
and it is signed off: SIGNOFF PASS, every own check passing. A release is
named by its commit, and no tag is part of the repository. The run's
records, this section among them, were committed after it and change no
file that the build reads. Commit 91b02e5 then shortened CI. It changes
how synthesis calls ABC, where the power-grid and scan stages check the
grid, and CI's make target, and it builds the same netlist and the same
databases up to global placement, byte for byte (run C1). The later
stages read the same scripts, with the supply check split into two
procedures. The release holds the RTL, the reference model
and vectors, the testbench, the constraints, the flow from synthesis to the
hand-off views with the ECO stage, and the sign-off configuration. The
listed misses in `signoff/pending` (the CORDIC's own error, the two-lane arc
rate and the size) stand.

To rebuild it, clone the repository into a clean folder, run
`git checkout a6ca6df`, set `FLOW_HOME` and `PDK_ROOT`, and run

    make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8

which writes the database of each stage, the GDS and the views
(`build/expander/views/`), and runs the sign-off and the own checks. On 15
cores it takes about 9 hours 40 minutes, more than one working session
(run T17: synthesis to the end of the ECO stage 5 hours 54 minutes, of
which detailed routing 72 minutes and the ECO stage 119 minutes; the final
stage, GDS and views 29 minutes; the sign-off 2 hours 49 minutes beside
`make power-corners`; the own checks 24 minutes). The make can be stopped between
stages and run again on the same `build/`: it then starts at the first
stage whose database is missing, as T17's did. Keep the thread count: the
later stages were repeated only at the same count, while global placement
gave the same database at 4, 8 and 12 threads (run C1). A rebuild is not
bit for bit T17 from the tree stage on. Run C1's rebuild matched T17 byte
for byte up to the stitch stage, but in the tree stage the mirroring step
turned one hold buffer otherwise than in T17, with every figure of the
stage equal. The release commit itself gave the same difference when run
again, and the stages after the tree were not compared.
The views and figures that rest on the memories' abstract and typical-only
models are estimates.

Release 1.0 (below) is superseded.

### Targets of release 1.1

Each target of the requirements is listed below with its measured figure
and the run that measured it. Run T17 (`runs/t17_release.rst`) is the
release run of version 1.1 (commit a6ca6df), with the sign-off's figures in
`runs/signoff.csv` and its check lines in `runs/t17/signoff.txt`.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at SS | 833 ps, slack >= 0 | +7.2 ps at SS in `func` on 96,022 timed endpoints, none failing (worst `u_output_packer.output_entry[5][89]`); +149.3 ps at TT, +199.5 ps at FF (`runs/t17/worst_paths.txt`) | T17 | met |
| Setup at trial placement | about -42 ps or better | -0.8 ps | T17 | met |
| Hold at SS, TT and FF | slack >= 0 | +31.2 ps at SS, +16.5 ps at TT, +7.9 ps at FF, in both modes | T17 | met |
| Configuration clock | 200 MHz, 150 ps setup uncertainty | met; the worst path of the `cfg_clk` group in the sign-off's SS report has +2,355.4 ps, and the register-port synchronizer paths under `set_max_delay` +622.4 ps | T17 | met |
| Port budgets | 420 / 330 / 2,250 ps | in the SDC through `at_mean_arrival`, met at every corner; port-register spread 20.1 ps at SS against 41.65 (`runs/t17/clocks.txt`); `scan_en` and `test_mode` were held by case analysis in both modes then, and their shift budget is timed from the next run on | T17 | open |
| Modes | `func`, `shift` | both judged by sign-off | T17 | met |
| SLVT share | at most 25% of cells | 19.2% of 178,036 cells on the final database (`make check-targets`); 24.9% at synthesis | T17 | met |
| Starting utilization | 54% | 56.0% at the floorplan of the fixed outline (check 54 +/- 2%) | T17 | met |
| Static IR drop | at most 2% per rail | 1.90% VDD and 1.61% VSS at 130.0 mW (TT) | T17 | met |
| Vertex latency | constant, at most 48 cycles | 48 (min 48, max 48), bench on RTL | T17 | met |
| Path throughput | at most 2,000 cycles per 1,000 vertices | 1,999 | T17 | met |
| Arc throughput | at most 1,000 cycles x lanes per 1,000 points | 1,000 (one lane) | T17 | met |
| Short paths (reported) | -- | 4,843 cycles per 1,000 vertices | T17 | reported |
| Chord error | at most e | 0.99987 e over the whole input range (model test); the CORDIC's own error of about r 2^-20 stays listed | model, 56aa13e | met |
| Vertex-register fan-out | at most 16 sinks, clones recorded | largest 16 on the final database, 0 of 14,369 vertex-pipeline registers over (`make check-targets`; `runs/t17/clones.csv`: 1,650 clones of 620 registers, each with its reason); that set left out the output packer's write stages, which it now holds (Expander Specification, section 10.2) and which no final run has measured yet | T17 | open |
| Scan chains | 16 chains, each shifts | every chain shifts on the final netlist (1,563 flops in chains 0 to 13, 1,551 in chain 14, 124 in chain 15; `make scan-shift`), and a cut and a reordered chain are caught | T17 | met |
| Control outputs after reset | no X or Z | every control output known after reset on the final netlist (`make reset-xcheck`); without the core reset the check fails on four outputs | T17 | met |
| Size | about 50,000 cells plus macros | 168,012 synthesized cells (locked ceiling 320,000 met) | T17 | missed |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 in control logic; the four survivors are shown or argued to change no port, by `tests/survivors/` (one proved, one proved but for an argument from the record reader's RTL, one tested) and by the probe run `clock_gate`; they stay survivors (testbench notes, section 9) | T17 | met |
| Coverage | 90% of lines and branches | 100% of lines and branches | T17 | met |
| DRC, LVS, antenna | clean | drc 3 of 3, lvs 7 of 7, routing 6 of 6 (`runs/t17/signoff.txt`); 0 router violations; the kit has no antenna rules, and the flow's own antenna check reads 0 | T17 | met |
| Power | reported | 130.0 mW at TT on the workload, 121.1 mW at SS and 155.0 mW at FF (`runs/t17/power_corners.txt`); memories estimated | T17 | reported |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views` from the final database (Liberty at SS, TT and FF, each corner in its own session; one SDC a mode) | T17 | met |
| RTL against final netlist | proved | proved in the sign-off run (rtl 6 of 6) | T17 | met |

Timing on paths through the memories, the memories' power and the IR drop
that follows from it rest on the memories' abstract views and typical-only
Liberty models, so they are estimates. The misses are listed with their
figures in `signoff/pending`.

## Release 1.0

Release 1.0 is commit ae8a00f, on which run T9 ran (`runs/t9_release.rst`).
A release is named by its commit, and no tag is part of the repository. The
run's records, this section among them, were committed after it and change
no file that the build reads. The release holds the RTL, the reference model and
vectors, the testbench, the constraints, the flow from synthesis to the
hand-off views with the ECO stage, and the sign-off configuration. It is not
signed off: the misses listed above stand, each in `signoff/pending`.

To rebuild it, clone the repository into a clean folder, run
`git checkout ae8a00f`, set `FLOW_HOME` and `PDK_ROOT`, and run

    make signoff FLOW_THREADS=12 SIGNOFF_JOBS=8

which writes the database of each stage, the GDS and the views
(`build/expander/views/`), runs the sign-off and the own checks, and
takes about five hours on 15 cores (run T9: synthesis 13 minutes, placement
to detailed route 2 hours, the ECO stage 55 minutes, the sign-off and own
checks 1 hour 40 minutes). The thread count is part of
the result: the placer and router repeat exactly only at the same count.
One such rebuild of ae8a00f from an empty `build/` took 4 hours 47 minutes
and gave the stage figures of run T9 (placement -18.0 ps, tree -29.3 ps,
global route -47.5 ps, detailed route with no violation) and its sign-off
figures (SIGNOFF OPEN with rtl and slack open, setup -32.8 ps at SS, hold
+4.9 ps at FF, 128.0 mW, IR drop 1.90%, 161,482 synthesized cells as the
sign-off counts them). The views and figures that rest on the memories' abstract and
typical-only models are estimates.

