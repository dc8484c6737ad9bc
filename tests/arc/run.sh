#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh: lints, builds and runs the arc unit bench
# ----------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/arc
mkdir -p "$build"
cd "$root"

operators="rtl/fp_add.sv rtl/fp_mul.sv rtl/fp_div.sv rtl/fp_from_int.sv rtl/fp_rsqrt_seed.sv rtl/fp_rsqrt.sv rtl/fp_to_grid.sv"
sources="rtl/expander_pkg.sv rtl/cordic_pkg.sv $operators rtl/fp_div_folded.sv rtl/newton_factor.sv rtl/delay_line.sv rtl/cordic_lane.sv rtl/arc_setup.sv rtl/arc_unit.sv"

# Expected points from the model
python3 tests/arc/gen_arc_cases.py "$build/cases.txt"

# Lint, both lane counts
for lanes in 1 2; do
  verilator --lint-only -Wall -GARC_LANES=$lanes tests/arc/lint.vlt $sources --top-module arc_unit
done

# Compile jobs from JOBS, four unless set
verilator --cc --exe --build -j "${JOBS:-4}" -O3 --x-assign unique --x-initial unique \
  -Mdir "$build/obj" --top-module arc_tb \
  $sources tests/arc/arc_tb.sv tests/arc/arc_bench.cpp > "$build/verilator.log"

"$build/obj/Varc_tb" "$build/cases.txt"
