#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run_probes.sh: bench runs with the internal probes bound in
# ----------------------------------------------------------------------
#
#   tb/run_probes.sh              probe runs on rtl/, each must pass
#   tb/run_probes.sh --negative   altered copies, each probe or assertion must fire
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/bench/probes
runs=("+test=clock_gate" "+test=records" "+test=joins" "+test=random_paths" "+test=workload"
      "+test=registers" "+test=core_reset +seed=5" "+test=test_mode +seed=13")

# Build the bench with the probes over the RTL in a folder
build() {
  local rtl=$1 obj=$2
  local files=()
  mkdir -p "$(dirname "$obj")"
  for file in $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
    files+=("$rtl/$(basename "$file")")
  done
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module expander_tb -j 3 --Mdir "$obj" -o expander_tb \
    "${files[@]}" sim/fakeram7_128x64.sv sim/fakeram_256x128.sv tb/cells.sv \
    tb/expander_tb.sv tb/expander_probes.sv > "$obj.build.log" 2>&1
}

# One run; prints its verdict and the first probe message
run() {
  local obj=$1 log=$2
  shift 2
  "$obj/expander_tb" "$@" +period_ns=0.833 > "$log" 2>&1 || true
  if grep -q "^BENCH PASS" "$log" && ! grep -q -E "%Error|BENCH FAIL|Assertion failed" "$log"; then
    echo "pass  $*"
    return 0
  fi
  echo "FAIL  $*: $(grep -m 1 -E "%Error|ERROR" "$log" || tail -n 1 "$log")"
  return 1
}

# ======================================================================
# Probe runs on the RTL
# ======================================================================

if [ "${1:-}" != "--negative" ]; then
  mkdir -p "$out"
  build rtl "$out/obj"
  status=0
  for args in "${runs[@]}"; do
    # shellcheck disable=SC2086
    run "$out/obj" "$out/$(echo $args | tr ' +=' '_..').log" $args || status=1
  done
  exit "$status"
fi

# ======================================================================
# Negative cases
# ======================================================================

negative=build/bench/negative
status=0

# Datapath gate with its test enable inverted
rm -rf "$negative/gate"
mkdir -p "$negative/gate/rtl"
cp rtl/*.sv "$negative/gate/rtl/"
python3 - "$negative/gate/rtl/expander.sv" <<'EOF'
import sys
path = sys.argv[1]
text = open(path).read()
gate = text.index("clock_gate u_datapath_gate")
text = text[:gate] + text[gate:].replace(".test_enable (scan_en)", ".test_enable (!scan_en)", 1)
open(path, "w").write(text)
EOF
build "$negative/gate/rtl" "$negative/gate/obj"
if run "$negative/gate/obj" "$negative/gate/clock_gate.log" +test=clock_gate; then
  echo "negative case gate: probe did not fire"
  status=1
fi

# Segment unit's parameter write 16 cycles later, past the 12-cycle margin
# of its first read
rm -rf "$negative/parameter"
mkdir -p "$negative/parameter/rtl"
cp rtl/*.sv "$negative/parameter/rtl/"
python3 - "$negative/parameter/rtl/segment_unit.sv" <<'EOF_PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
line = """
  logic [98:0] late_write [16];

  always_ff @(posedge clk) begin
    late_write[0] <= {prm_we && !rst, prm_tag, prm_hw, prm_es, prm_ee};
    for (int i = 1; i < 16; i++)
      late_write[i] <= late_write[i-1];
  end
"""
anchor = "  logic        prm_we_q;"
text = text.replace(anchor, line + "\n" + anchor, 1)
for old, new in (("prm_we_q <= prm_we;", "prm_we_q <= late_write[15][98];"),
                 ("prm_tag_q <= prm_tag;", "prm_tag_q <= late_write[15][97:96];"),
                 ("prm_hw_q  <= prm_hw;", "prm_hw_q  <= late_write[15][95:64];"),
                 ("prm_es_q  <= prm_es;", "prm_es_q  <= late_write[15][63:32];"),
                 ("prm_ee_q  <= prm_ee;", "prm_ee_q  <= late_write[15][31:0];")):
    assert text.count(old) == 1, old
    text = text.replace(old, new)
open(path, "w").write(text)
EOF_PATCH
build "$negative/parameter/rtl" "$negative/parameter/obj"
if run "$negative/parameter/obj" "$negative/parameter/records.log" +test=records; then
  echo "negative case parameter: probe did not fire"
  status=1
fi

# Segment unit's entries written one cycle early, straight from the
# boundary registers, so that the record four on overwrites an entry at
# the edge before its record's last read
rm -rf "$negative/segment_early"
mkdir -p "$negative/segment_early/rtl"
cp rtl/*.sv "$negative/segment_early/rtl/"
python3 - "$negative/segment_early/rtl/segment_unit.sv" <<'EOF_PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
for old, new in (("file_we  <= prm_we_q;", "file_we  <= prm_we;"),
                 ("file_tag  <= prm_tag_q;", "file_tag  <= prm_tag;"),
                 ("file_hw   <= prm_hw_q;", "file_hw   <= prm_hw;"),
                 ("file_es   <= prm_es_q;", "file_es   <= prm_es;"),
                 ("file_ee   <= prm_ee_q;", "file_ee   <= prm_ee;")):
    assert text.count(old) == 1, old
    text = text.replace(old, new)
open(path, "w").write(text)
EOF_PATCH
build "$negative/segment_early/rtl" "$negative/segment_early/obj"
if run "$negative/segment_early/obj" "$negative/segment_early/records.log" +test=records; then
  echo "negative case segment_early: probe did not fire"
  status=1
fi

# Join unit written one cycle early, the squares' operands delayed one
# cycle less, so that the record eight on overwrites an entry at the edge
# before its record's last lookup
rm -rf "$negative/join_early"
mkdir -p "$negative/join_early/rtl"
cp rtl/*.sv "$negative/join_early/rtl/"
python3 - "$negative/join_early/rtl/vertex_issue.sv" <<'EOF_PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
old = "localparam int SQUARE_DELAY     = 5;"
assert text.count(old) == 1, old
text = text.replace(old, "localparam int SQUARE_DELAY     = 4;")
open(path, "w").write(text)
EOF_PATCH
build "$negative/join_early/rtl" "$negative/join_early/obj"
if run "$negative/join_early/obj" "$negative/join_early/records.log" +test=records; then
  echo "negative case join_early: probe did not fire"
  status=1
fi

# Path count of the record order with the kind test of the leaving
# record inverted at a path's first slot
rm -rf "$negative/order"
mkdir -p "$negative/order/rtl"
cp rtl/*.sv "$negative/order/rtl/"
python3 - "$negative/order/rtl/vertex_issue.sv" <<'EOF_PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
old = "if (slot_first && !(order_pop && !ord_kind)) begin"
assert text.count(old) == 1, old
text = text.replace(old, "if (slot_first && !(order_pop && ord_kind)) begin")
open(path, "w").write(text)
EOF_PATCH
build "$negative/order/rtl" "$negative/order/obj"
if run "$negative/order/obj" "$negative/order/records.log" +test=records; then
  echo "negative case order: probe did not fire"
  status=1
fi

# Arc unit's vertex shadow one cycle short, so that a lane group reaches
# the packer together with a vertex. The RTL assertion left_inputs_apart
# must stop the run, not some later mismatch.
rm -rf "$negative/shadow"
mkdir -p "$negative/shadow/rtl"
cp rtl/*.sv "$negative/shadow/rtl/"
python3 - "$negative/shadow/rtl/arc_unit.sv" <<'EOF_PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
old = "localparam int VERTEX_SHADOW = VERTEX_LATENCY - PACKER_WRITE_LATENCY - LANE_LATENCY;"
assert text.count(old) == 1, old
text = text.replace(old, old[:-1] + " - 1;")
open(path, "w").write(text)
EOF_PATCH
build "$negative/shadow/rtl" "$negative/shadow/obj"
if run "$negative/shadow/obj" "$negative/shadow/records.log" +test=records; then
  echo "negative case shadow: assertion did not fire"
  status=1
elif ! grep -q "Assertion failed in .*left_inputs_apart" "$negative/shadow/records.log"; then
  echo "negative case shadow: the run failed without left_inputs_apart"
  status=1
fi

# One more register on the wait path, so that every wait reaches
# INPUT_WAITS a cycle late
rm -rf "$negative/wait"
mkdir -p "$negative/wait/rtl"
cp rtl/*.sv "$negative/wait/rtl/"
python3 - "$negative/wait/rtl/reg_block.sv" <<'EOF_PATCH'
import sys
path = sys.argv[1]
text = open(path).read()
old = "event_input_wait      <= ev_input_wait;"
assert text.count(old) == 1, old
text = text.replace(old, "event_input_wait      <= input_wait_late;")
anchor = "  logic       event_input_wait;\n"
assert text.count(anchor) == 1, anchor
text = text.replace(anchor, anchor + """  logic       input_wait_late;

  always_ff @(posedge clk)
    input_wait_late <= !rst && ev_input_wait;
""")
open(path, "w").write(text)
EOF_PATCH
build "$negative/wait/rtl" "$negative/wait/obj"
if run "$negative/wait/obj" "$negative/wait/registers.log" +test=registers; then
  echo "negative case wait: probe did not fire"
  status=1
fi

exit "$status"
