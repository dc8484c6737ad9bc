#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh: build and run the packer bench for one and two arc lanes
# ----------------------------------------------------------------------
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/packer
mkdir -p "$out"

sources=(
  "$root/rtl/expander_pkg.sv"
  "$root/rtl/sync_2ff.sv"
  "$root/rtl/reset_sync.sv"
  "$root/rtl/side_buffer.sv"
  "$root/rtl/output_packer.sv"
  "$root/rtl/reg_block.sv"
  "$root/tests/packer/fakeram_256x128.sv"
  "$root/tests/packer/packer_tb.sv"
)

# Both variants build side by side, with the RTL assertions on and two
# compile jobs each unless JOBS is set
build() {
  local lanes=$1
  local dir=$out/lanes$lanes
  verilator --binary --timing --assert -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
    --top-module packer_tb -GARC_LANES=$lanes -Mdir "$dir" -o packer_tb \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "${sources[@]}" > "$dir.build.log" 2>&1
}

build 1 &
build_one=$!
build 2 &
build_two=$!
wait $build_one
status_one=$?
wait $build_two
status_two=$?

total_passed=0
total_failed=0

for lanes in 1 2; do
  dir=$out/lanes$lanes
  if [ ! -x "$dir/packer_tb" ] || { [ "$lanes" = 1 ] && [ $status_one -ne 0 ]; } \
     || { [ "$lanes" = 2 ] && [ $status_two -ne 0 ]; }; then
    tail -20 "$dir.build.log"
    echo "arc lanes $lanes: build failed"
    total_failed=$((total_failed + 1))
    continue
  fi
  timeout 120 "$dir/packer_tb" +seed=$((lanes * 7)) > "$dir.log" 2>&1
  grep "FAIL" "$dir.log" | head -20
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir.log" | tail -1)
  echo "arc lanes $lanes: ${result:-no result}"
  if [ -z "$result" ]; then
    total_failed=$((total_failed + 1))
    continue
  fi
  total_passed=$((total_passed + $(echo "$result" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$result" | cut -d' ' -f3)))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
