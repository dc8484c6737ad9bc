# Saltoro-PEX curvilinear path and circle expander

The expander is one of the sixteen channels of the curvilinear data path of a
multi-beam mask writer. It reads path and arc records from a 128-bit
AXI4-Stream input, offsets each path into the closed outline of its polygon
and turns each arc or circle into evenly spaced chord points, and sends the
points to the fracture engine on a 128-bit AXI4-Stream output. It runs at
1.2 GHz at the SS corner (0.63 V, 100 C) of the ASAP7 kit and is hardened flat
as the level `expander`, with four `fakeram7_128x64` and four
`fakeram_256x128` macros.

![Unit map of the routed design, run T8](runs/t8/layout.png)

Unit map of run T8 after routing (filler grey): reader blue, issue cyan, segment unit
green, join unit red (held to its band in global placement), arc unit
purple, output packer orange, register block brown, macros dark grey,
keep-out black.

**The design is not signed off.** The last complete `make signoff` ran on
run T7 (`runs/t7_full_pass.rst`): SIGNOFF FAIL with rtl, slack, clocks and
electrical open. Run T8 (`runs/t8_closure.rst`) is one `make signoff` on a
clean clone of commit 11bd8b9 with the fixes of the closure round: the
parameter-file writes and the input stream registered, the multipliers'
rounding mapped on its own, the join unit held to its region, a leaf buffer
for each memory clock pin, slew repair with margins, flops that keep their
RTL names, and the ECO stage in the chain to the final stage. Its sign-off passed lock, size, structure, design, placement, bench,
coverage, grid, crossings, LVS, equivalence, the gate-level bench, macros,
DRC, power, mutants, parasitics, corners, exceptions, constrained and SDC;
the electrical and clocks checks now find no pin over their limits (T7: 110
pins over the slew limit, and a clock-pin slew of 76.4 ps on 33 pins). Setup misses by 82.4 ps at SS and hold by
6.4 ps at FF on two scan inputs, on the routed design without ECO repair:
the ECO stage repaired setup to -29.3 ps on its own estimate, but its
detailed route failed, and the fix (commit 4acb9c0) has not been run. The
rtl check leaves 28 registers that depend on 3 registers synthesis removed
(T7: 7,766 unmatched). The IR, routing and goal checks had not finished
when this session ended (`runs/t8/signoff_partial.txt`).

**RTL changes after the freeze.** The RTL was frozen at commit f0a8ff8.
The closure round changed it for reasons named in its reports: the reader's
control fan-out and the input-stream port (run T7's worst setup paths) and
the chord-error bound (the failing model test). The core outline, 279.72 x
185.76 um (die 284.04 x 190.08 um, 53,990 um2), stays fixed in
`flow/config.tcl` and section 7.1 of the specification; the changed netlist
fills it to 54.7% at the floorplan (run T8).

## Targets

Each target of the requirements is listed below with its measured figure,
the run that measured it and the commit. Run T8 is the clean-clone `make
signoff` of commit 11bd8b9 (`runs/t8_closure.rst`); its final database holds
no ECO repair, because the ECO stage failed (see below).

| Target | Required | Measured | Run, commit | State |
|---|---|---|---|---|
| Core clock, setup at SS | 833 ps, slack >= 0 | -82.4 ps, sign-off timing on the routed design without ECO repair (1,145 of 47,346 endpoints, -24.3 ns), in the join unit's multiplier first stages | T8, 11bd8b9 | missed |
| Setup at trial placement | about -42 ps or better | -19.6 ps | T8, 11bd8b9 | met |
| Hold at SS and FF | slack >= 0 | -6.4 ps at FF on 2 scan-data inputs (func and shift); every other endpoint met | T8, 11bd8b9 | missed |
| Configuration clock | 200 MHz, 150 ps setup uncertainty | no `cfg_clk` path among the failing sign-off items | T8, 11bd8b9 | met |
| Port budgets | 420 / 330 / 2,250 ps | in the SDC through `at_mean_arrival`; the input stream now meets a plain register at the pins | T8, 11bd8b9 | no port path among the worst reported; not read port by port |
| Modes | `func`, `shift` | both judged by sign-off | T8, 11bd8b9 | met |
| SLVT share | at most 25% of cells | 12.5% of 175,060 cells on the final database (`make check-targets`) | T8, 11bd8b9 | met |
| Starting utilization | 54% | 54.7% at the floorplan of the fixed outline | T8, 11bd8b9 | met |
| Static IR drop | at most 2% per rail | 1.89% VDD and 1.60% VSS on run T7; the T8 ir check had not finished | T7, 1f508b3 | met on T7 |
| Vertex latency | constant, at most 48 cycles | 48 (min 48, max 48), bench on RTL | sign-off bench, T8 | met |
| Path throughput | at most 2,000 cycles per 1,000 vertices | 1,999 | sign-off bench, T8 | met |
| Arc throughput | at most 1,000 cycles x lanes per 1,000 points | 1,000 (one lane) | sign-off bench, T8 | met |
| Short paths (reported) | -- | 4,843 cycles per 1,000 vertices | sign-off bench, T8 | reported |
| Chord error | at most e | 0.99987 e over the whole input range (model test); the CORDIC's own error of about r 2^-20 stays listed | model, 56aa13e | met |
| Vertex-register fan-out | at most 16 sinks, clones recorded | 16 after placement, 17 on one register after stitching and in the final database (`runs/t8/clones.csv`: 1,634 clones of 636 registers) | T8, 11bd8b9 | missed |
| Scan chains | 16 chains, each shifts | 16 chains shift on the final netlist (`runs/t8/own_checks_final.txt`) | T8, 11bd8b9 | met |
| Control outputs after reset | no X or Z | 5 outputs known from an all-X start on the final netlist (`runs/t8/own_checks_final.txt`) | T8, 11bd8b9 | met |
| Size | about 50,000 cells plus macros | 161,490 synthesized cells (locked ceiling 320,000 met) | T8, 11bd8b9 | missed |
| Mutants | 26 of 30, 14 of 20 | sign-off mutants pass; the clock-gate test-enable mutant is killed only by the probe run `clock_gate` in CI | T8, 11bd8b9 | met |
| Coverage | 90% of lines and branches | 100% of lines and branches (sign-off coverage) | T8, 11bd8b9 | met |
| DRC, LVS, antenna | clean | DRC and LVS pass at sign-off, 0 router and antenna violations; the kit has no antenna rules | T8, 11bd8b9 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written by `make views` from run T7 (Liberty at SS, TT and FF, each corner in its own session; one SDC a mode since 5c68ae6, not yet built on a full run) | T7, 1f508b3 | met on T7 |

The misses and open items are listed with their figures in
`signoff/pending`. The last complete sign-off before T8 is that of run T7
(`runs/t7_full_pass.rst`).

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
| `make eco` | the ECO stage on the routed database (`build/expander/eco.odb`), which the final stage reads |
| `make gds`, `make views` | the GDS, and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/expander/views/` |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make check-targets` | the SLVT share and vertex-register fan-out of a stage's DEF (`TARGET_STAGE`, default `stitch`) |
| `make reset-xcheck` | the four-state reset check of the synthesized netlist (`RESET_NETLIST` for another) |
| `make scan-shift` | the scan-shift simulation of the stitched netlist, or of the final one once it exists |
| `make netlist-checks` | the three checks above, each followed by its `-negative` target, which must see its check fail |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` |
| `make signoff` | rebuilds the level to GDS and the hand-off views, runs `signoff run signoff/expander.toml` (every check, both modes, SS, TT and FF), then the project's own checks on the final database |
