# Saltoro-PEX curvilinear path and circle expander

The expander is one of the sixteen channels of the curvilinear data path of a
multi-beam mask writer. It reads path and arc records from a 128-bit
AXI4-Stream input, offsets each path into the closed outline of its polygon
and turns each arc or circle into evenly spaced chord points, and sends the
points to the fracture engine on a 128-bit AXI4-Stream output. It runs at
1.2 GHz at the SS corner (0.63 V, 100 C) of the ASAP7 kit and is hardened flat
as the level `expander`, with four `fakeram7_128x64` and four
`fakeram_256x128` macros.

![Unit map of the placed design, run T6](runs/t6/layout.png)

Unit map of run T6 after scan stitching: reader blue, issue cyan,
segment unit green, join unit red, arc unit purple, output packer orange,
register block brown, macros dark grey, keep-out black.

**The design is not signed off.** Run T5 has taken it through the clock
tree, routing with no router violations, filler and GDS, and part of the
sign-off checks ran on it (`runs/t5_first_route.rst`). The hand-off views,
DRC, LVS, the antenna check and the whole sign-off run have not been made,
and the RTL is not frozen.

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
| Core clock, setup at SS | 833 ps, slack >= 0 | -48.1 ps, sign-off timing on the routed design (282 endpoints) | T5, 8a431f0 | open |
| Setup at trial placement | about -42 ps or better | -35.2 ps with the clone stage | T6, 75ed938 | met |
| Hold at SS and FF | slack >= 0 | -4.1 ps at FF in func (28 endpoints), -59.6 ps at SS in shift (15), sign-off timing | T5, 8a431f0 | open |
| Configuration clock | 200 MHz, 150 ps setup uncertainty | met after placement | T4 | open until sign-off |
| Port budgets | 420 / 330 / 2,250 ps | in the SDC through `at_mean_arrival` | constraints | open until sign-off |
| Modes | `func`, `shift` | both SDC files written | constraints | open until sign-off |
| SLVT share | at most 25% of cells | 6.6% | T6, 75ed938 | met at stitching |
| Starting utilization | 54% | 53.8% at the floorplan | T4 | met |
| Static IR drop | at most 2% per rail | 1.91% on VDD, 1.62% on VSS at 120 mW (estimate: macro power from the specification, supply over the 13 M9 pin shapes of each rail) | T5 | met on T5 |
| Vertex latency | constant, at most 48 cycles | 48 (min 48, max 48) on RTL | bench, 10c2ba8 | met on RTL |
| Path throughput | at most 2,000 cycles per 1,000 vertices | 1,999 | bench workload, 10c2ba8 | met |
| Arc throughput | at most 1,000 cycles x lanes per 1,000 points | 1,000 (one lane) | bench workload, 10c2ba8 | met |
| Short paths (reported) | -- | 4,843 cycles per 1,000 vertices | bench workload, 10c2ba8 | reported |
| Vertex-register fan-out | at most 16 sinks, clones recorded | largest 16 after 1,541 clones of 625 registers (`runs/t6/clones.csv`) | T6, 75ed938 | met at stitching, not yet in a routed run |
| Scan chains | 16 chains, each shifts | 22,468 flops in 16 chains (1,490, 1,484, and 124 on `cfg_clk`), all shift in simulation | T6, 20aefcc | met at stitching |
| Control outputs after reset | no X or Z | 5 outputs known from an all-X start | S1 (synthesized and stitched netlists), 7bcfd15 | met on both netlists |
| Size | about 50,000 cells plus macros | 155,017 synthesized cells | T4 | missed |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | sign-off mutants, 4608e74 | met |
| Coverage | 90% of lines and branches | 100% of lines, 100% of branches, 10 points excluded with reasons | sign-off coverage, 4608e74 | met |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | GDS, netlist, LEF, SDC and SPEF written by the final stage and `make gds`; Liberty views not built | T5 | open |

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
| `bash scripts/ci.sh` | the test command: model tests, vector check, unit checks, `signoff run --only lock,design,bench,coverage,mutants`, the flow through stitching with its checks and `make netlist-checks`, and `signoff run --early` on the synthesized netlist and the placed database |
| `make synth`, `make place`, `make route` | the flow up to a stage (synth, floorplan, pdn, scan, global-place, clone, place, stitch, cts, grt, route, final), each stage saving its database in `build/expander/` |
| `make gds`, `make views` | the GDS, and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/expander/views/` |
| `make check-floorplan` | the floorplan and scan target check on the placed design |
| `make check-targets` | the SLVT share and vertex-register fan-out of a stage's DEF (`TARGET_STAGE`, default `stitch`) |
| `make reset-xcheck` | the four-state reset check of the synthesized netlist (`RESET_NETLIST` for another) |
| `make scan-shift` | the scan-shift simulation of the stitched netlist, or of the final one once it exists |
| `make netlist-checks` | the three checks above, each followed by its `-negative` target, which must see its check fail |
| `python3 model/gen_cases.py` | regenerates the vectors in `tests/cases/` |
| `make signoff` | rebuilds the level to GDS, runs `signoff run signoff/expander.toml` (every check, both modes, SS, TT and FF), then the project's own checks on the final database |
