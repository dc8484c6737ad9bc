# Saltoro-PEX curvilinear path and circle expander

The expander is one of the sixteen channels of the curvilinear data path of a
multi-beam mask writer. It reads path and arc records from a 128-bit
AXI4-Stream input, offsets each path into the closed outline of its polygon
and turns each arc or circle into evenly spaced chord points, and sends the
points to the fracture engine on a 128-bit AXI4-Stream output. It runs at
1.2 GHz at the SS corner (0.63 V, 100 C) of the ASAP7 kit and is hardened flat
as the level `expander`, with four `fakeram7_128x64` and four
`fakeram_256x128` macros.

![Unit map of the routed design, run T7](runs/t7/layout.png)

Unit map of run T7 after routing (filler grey): reader blue, issue cyan,
segment unit green, join unit red, arc unit purple, output packer orange,
register block brown, macros dark grey, keep-out black.

**The design is not signed off.** Run T7 took the frozen RTL from synthesis
to GDS in one `make` run, and `make signoff` ran on it
(`runs/t7_full_pass.rst`, `runs/t7/make_signoff.txt`). Its verdict was SIGNOFF
FAIL on the record row alone, which that run filled (`runs/signoff.csv`, row
since removed), with rtl, slack, clocks and electrical open. Routing, antenna, DRC, LVS, equivalence, the
gate-level bench, structure, the constraint checks, crossings, grid, IR and
power pass. Setup misses by 81.0 ps at SS, hold by 0.07 ps at FF on one
scan-data input, the clock-pin slew and the slew limit on some pins, the
RTL comparison, and one clone over the fan-out limit; each is in
`signoff/pending` with its figure. The ECO stage (`flow/eco.tcl`), which
repairs the routed design, is written but its first whole run was stopped,
so it is not in the chain to the final stage.

**RTL freeze.** The RTL is frozen at commit f0a8ff8, the last commit that
changed `rtl/` or `design.json`. Later RTL changes need a reason from a
report, a review or a failing test. The core outline, 279.72 x 185.76 um
(die 284.04 x 190.08 um, 53,990 um2), was derived at 54% utilization from
the netlist of that RTL (run T7) and is fixed in `flow/config.tcl` and
section 7.1 of the specification.

## Targets

Each target of the requirements is listed below with its measured figure,
the run that measured it and the commit.

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS | 833 ps, slack >= 0 | -81.0 ps, sign-off timing on the routed design (1,078 of 46,040 endpoints, -16.1 ns) | T7, 1f508b3 | missed |
| Setup at trial placement | about -42 ps or better | -5.4 ps | T7, 1f508b3 | met |
| Hold at SS and FF | slack >= 0 | -0.07 ps at FF on one scan-data input (func and shift); SS met | T7, 1f508b3 | missed |
| Configuration clock | 200 MHz, 150 ps setup uncertainty | met at sign-off | T7, 1f508b3 | met |
| Port budgets | 420 / 330 / 2,250 ps | in the SDC through `at_mean_arrival`; the input stream misses setup by 72 ps (s_axis_tvalid) | T7, 1f508b3 | missed |
| Modes | `func`, `shift` | both judged by sign-off | T7, 1f508b3 | met |
| SLVT share | at most 25% of cells | 6.1% of 176,064 cells | T7, 1f508b3 | met |
| Starting utilization | 54% | 53.8% at the floorplan; outline fixed at the freeze | T7, 1f508b3 | met |
| Static IR drop | at most 2% per rail | sign-off ir passes (125.4 mW) | T7, 1f508b3 | met |
| Vertex latency | constant, at most 48 cycles | 48 (min 48, max 48), bench on RTL; the gate-level bench passes on both netlists | T7, 1f508b3 | met |
| Path throughput | at most 2,000 cycles per 1,000 vertices | 1,999 | sign-off bench, T7 | met |
| Arc throughput | at most 1,000 cycles x lanes per 1,000 points | 1,000 (one lane) | sign-off bench, T7 | met |
| Short paths (reported) | -- | 4,843 cycles per 1,000 vertices | sign-off bench, T7 | reported |
| Vertex-register fan-out | at most 16 sinks, clones recorded | 16 at stitching (1,641 clones of 630 registers); 17 on one clone in the final database | T7, 1f508b3 | missed |
| Scan chains | 16 chains, each shifts | 22,662 flops in 16 chains (14 of 1,503, 1,496, and 124 on `cfg_clk`); all 16 shift on the final netlist (`runs/t7/own_checks_final.txt`) | T7, 1f508b3 | met |
| Control outputs after reset | no X or Z | 5 outputs known from an all-X start on the final netlist (`runs/t7/own_checks_final.txt`) | T7, 1f508b3 | met |
| Size | about 50,000 cells plus macros | 159,279 synthesized cells (149,474 logic cells; sign-off bar 150,000 met) | T7, 1f508b3 | missed |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | CI, 1f508b3 | met |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches, 10 points excluded with reasons | CI and T7 sign-off | met |
| DRC, LVS, antenna | clean | pass (DRC on 116 of 580 windows as drawn by the tool; LVS by connectivity, the kit has no device deck) | T7, 1f508b3 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | all written by `make views`; Liberty at SS, TT and FF, each corner in its own session (m_axis_tvalid clock to output 754, 590 and 497 ps at the smallest load) | T7, 1f508b3 | met |

The misses and open items are listed with their figures in
`signoff/pending`.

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
| `signoff/` | sign-off configuration and the locked limits |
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
| `bash scripts/ci.sh` | the test command, run by `.ci/run`: model tests, vector check and unit checks, beside `signoff run --only lock,design,bench,coverage,mutants` and the flow through global placement (`make ci-flow`: supplies, constraints and macros of the placed database, and the floorplan check on the scan stage, each with its negative case), then `signoff run --early` on the placed database. Detailed placement, stitching, the chains and the netlist checks run in `make signoff`. On a clean clone of d3f8164 held to 4 cores it passed in 29 minutes (synthesis 13 of them); each step prints its time |
| `make synth`, `make place`, `make route` | the flow up to a stage (synth, floorplan, pdn, scan, global-place, clone, place, stitch, cts, grt, route, final), each stage saving its database in `build/expander/` |
| `make eco` | the ECO stage on the routed database (`build/expander/eco.odb`); the final stage does not read it yet |
| `make gds`, `make views` | the GDS, and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/expander/views/` |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make check-targets` | the SLVT share and vertex-register fan-out of a stage's DEF (`TARGET_STAGE`, default `stitch`) |
| `make reset-xcheck` | the four-state reset check of the synthesized netlist (`RESET_NETLIST` for another) |
| `make scan-shift` | the scan-shift simulation of the stitched netlist, or of the final one once it exists |
| `make netlist-checks` | the three checks above, each followed by its `-negative` target, which must see its check fail |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` |
| `make signoff` | rebuilds the level to GDS, runs `signoff run signoff/expander.toml` (every check, both modes, SS, TT and FF), then the project's own checks on the final database |
