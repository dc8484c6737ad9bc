#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py: scan-shift simulation of the stitched chains
# ----------------------------------------------------------------------
"""Shifts a random pattern through all sixteen scan chains of a netlist in
Verilator, with scan_en and test_mode high, and checks each scan_out bit
after exactly the chain's length and every flop's state once the chains
are full, against the chain table of the stitch stage. With --negative
the same runs on a copy of the netlist with chain faults put in, and
each fault must be caught."""

import argparse
import csv
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.join(ROOT, "build")
CELLS = os.path.join(BUILD, "sim", "asap7_cells.v")
MEMORIES = [os.path.join(ROOT, "sim", "fakeram7_128x64.sv"),
            os.path.join(ROOT, "sim", "fakeram_256x128.sv")]
CHAIN_COUNT = 16
THREADS = 3
BUILD_SECONDS = 3600
RUN_SECONDS = 1800

# Output pin of each scan flop family, and whether it inverts
FLOP_OUTPUTS = {"SDFH": ("QN", True), "SDFL": ("QN", True)}

# Faults of the negative case: chain 5 is cut in the middle (one SI pin
# re-tied low), and chain 9 has two neighbouring flops traded, which
# leaves its length alone.
CUT_CHAIN = 5
SWAPPED_CHAIN = 9


# ======================================================================
# Chain table and netlist
# ======================================================================

def read_chains(path):
    chains = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            chains.setdefault(int(row["chain"]), []).append(
                (int(row["position"]), row["instance"], row["master"], row["clock"]))
    table = []
    for index in range(CHAIN_COUNT):
        if index not in chains:
            sys.exit(f"FAIL: chain {index} is missing from {path}")
        flops = sorted(chains[index])
        if [position for position, *_ in flops] != list(range(len(flops))):
            sys.exit(f"FAIL: chain {index} has gaps in its positions in {path}")
        table.append([(name, master, clock) for _, name, master, clock in flops])
    return table


def plain_name(odb_name):
    return odb_name.replace("\\", "")


def verilog_name(odb_name):
    """Instance name as write_verilog spells it."""
    plain = plain_name(odb_name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def flop_output(master):
    for family, (pin, inverting) in FLOP_OUTPUTS.items():
        if master.startswith(family):
            return pin, inverting
    sys.exit(f"FAIL: no scan output known for master {master}")


def instance_statement(text, name):
    """Span of one instance statement, from its name to its semicolon."""
    match = re.search(r"(?m)^\s*\w+\s+" + re.escape(verilog_name(name).rstrip()) + r"\s*\(", text)
    if not match:
        sys.exit(f"FAIL: instance {name} not found in the netlist")
    return match.start(), text.index(";", match.end()) + 1


def pin_net(statement, pin):
    match = re.search(r"\.%s\s*\(\s*(.*?)\s*\)\s*[,)]" % pin, statement, re.S)
    return match.group(1) if match else None


def set_pin(statement, pin, net):
    # An escaped identifier ends at white space, so it keeps one before ')'
    if net.startswith("\\"):
        net += " "
    return re.sub(r"(\.%s\s*\()\s*.*?\s*(\)\s*[,)])" % pin, lambda m: m.group(1) + net + m.group(2),
                  statement, count=1, flags=re.S)


def faulty_copy(netlist, chains, path):
    """Copy of the netlist with the negative case's two faults."""
    text = open(netlist).read()

    cut = chains[CUT_CHAIN][len(chains[CUT_CHAIN]) // 2][0]
    start, end = instance_statement(text, cut)
    text = text[:start] + set_pin(text[start:end], "SI", "1'b0") + text[end:]

    # Flops k and k+1 trade places: k+1 takes the scan input of k, k is
    # fed from k+1, and k+2 from k
    position = len(chains[SWAPPED_CHAIN]) // 3
    first = chains[SWAPPED_CHAIN][position][0]
    second = chains[SWAPPED_CHAIN][position + 1][0]
    third = chains[SWAPPED_CHAIN][position + 2][0]
    spans = [instance_statement(text, name) for name in (first, second, third)]
    statements = [text[start:end] for start, end in spans]
    nets = [pin_net(statement, "SI") for statement in statements]
    if None in nets:
        sys.exit("FAIL: the flops chosen for the negative case have no SI connection")
    second_output = pin_net(statements[1], flop_output(chains[SWAPPED_CHAIN][position + 1][1])[0])
    if second_output is None:
        sys.exit("FAIL: the second flop of the negative case drives no net")
    updated = [set_pin(statements[0], "SI", second_output),
               set_pin(statements[1], "SI", nets[0]),
               set_pin(statements[2], "SI", nets[1])]
    for (start, end), statement in sorted(zip(spans, updated), reverse=True):
        text = text[:start] + statement + text[end:]

    with open(path, "w") as handle:
        handle.write(text)
    return {CUT_CHAIN: f"SI of {plain_name(cut)} tied low",
            SWAPPED_CHAIN: f"{plain_name(first)} and {plain_name(second)} traded"}


# ======================================================================
# Testbench
# ======================================================================

def write_bench(chains, path, seed):
    longest = max(len(chain) for chain in chains)
    lengths = ", ".join(str(len(chain)) for chain in chains)
    inverting = []
    probes = []
    for index, chain in enumerate(chains):
        bits = []
        parity = []
        for name, master, _ in chain:
            pin, inverts = flop_output(master)
            bits.append(f"dut.{verilog_name(name)}.{pin}")
            parity.append("1" if inverts else "0")
        pad = longest - len(chain)
        concatenation = ",\n    ".join(reversed(bits))
        if pad:
            concatenation = f"{pad}'d0,\n    " + concatenation
        probes.append(f"  assign state[{index}] = {{\n    {concatenation}\n  }};")
        inverting.append(f"{longest}'b" + ("0" * pad) + "".join(reversed(parity)))

    cycles = 2 * longest + 40
    with open(path, "w") as out:
        out.write(f"""// Generated by scripts/scan_shift.py from the chain table
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = {CHAIN_COUNT};
  localparam int LONGEST = {longest};
  localparam int CYCLES  = {cycles};
  localparam int SNAPSHOTS = 32;
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam logic [LONGEST-1:0] INVERTING [CHAINS] = '{{
    {(',' + chr(10) + '    ').join(inverting)}
  }};

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid, m_axis_tlast, m_axis_tuser, s_axis_tready, reg_ack;
  wire  [31:0]  reg_rdata;

  expander dut (
    .clk (clk), .cfg_clk (cfg_clk), .rst_n (1'b1), .cfg_rst_n (1'b1),
    .s_axis_tdata ('0), .s_axis_tvalid (1'b0), .s_axis_tlast (1'b0), .s_axis_tuser (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata (m_axis_tdata), .m_axis_tvalid (m_axis_tvalid), .m_axis_tlast (m_axis_tlast),
    .m_axis_tuser (m_axis_tuser), .m_axis_tready (1'b0),
    .reg_req (1'b0), .reg_we (1'b0), .reg_addr ('0), .reg_wdata ('0),
    .reg_ack (reg_ack), .reg_rdata (reg_rdata),
    .test_mode (1'b1), .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  // Output of every flop, bit k at chain position k
  wire [LONGEST-1:0] state [CHAINS];
{chr(10).join(probes)}

  bit pattern [CHAINS][CYCLES];
  int flush_errors [CHAINS];
  int flush_checked [CHAINS];
  int state_errors [CHAINS];
  int failed;

  // Both clocks shift together; no chain crosses between them
  task automatic shift_edge();
    #5 clk = 1'b1; cfg_clk = 1'b1;
    #5 clk = 1'b0; cfg_clk = 1'b0;
  endtask

  initial begin
    int unsigned random_state;
    random_state = {seed};
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        pattern[chain][cycle] = random_state[7];
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      shift_edge();

      // Bit t entered before edge t leaves after edge t + length - 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1) begin
          bit expected;
          expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ (^INVERTING[chain]);
          flush_checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (flush_errors[chain] < 3) begin
              $display("chain %0d: scan_out %b after edge %0d, expected %b", chain,
                       scan_out[chain], cycle, expected);
            end
            flush_errors[chain]++;
          end
        end
      end

      // Once every chain is full, flop k holds the bit that entered k
      // edges ago, inverted by each flop ahead of it and by its own output.
      // A traded pair shows only where neighbouring bits differ, so the
      // states are read on several edges.
      if (cycle >= LONGEST - 1 && cycle < LONGEST - 1 + SNAPSHOTS) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bit polarity;
          polarity = 1'b0;
          for (int position = 0; position < LENGTH[chain]; position++) begin
            bit expected;
            polarity ^= INVERTING[chain][position];
            expected = pattern[chain][cycle - position] ^ polarity;
            if (state[chain][position] !== expected) begin
              if (state_errors[chain] < 3) begin
                $display("chain %0d: flop at position %0d holds %b, expected %b", chain, position,
                         state[chain][position], expected);
              end
              state_errors[chain]++;
            end
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %5d flops, scan_out %s (%0d of %0d bits wrong), flop states %s (%0d wrong in 32 reads)",
               chain, LENGTH[chain], flush_errors[chain] ? "FAILED" : "ok", flush_errors[chain],
               flush_checked[chain], state_errors[chain] ? "FAILED" : "ok", state_errors[chain]);
      if (flush_errors[chain] || state_errors[chain]) failed++;
    end
    $display("%0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $display("SCAN SHIFT FAIL");
    else $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
""")
    return longest


# ======================================================================
# Build and run
# ======================================================================

def build(netlist, bench, out_dir):
    binary = os.path.join(out_dir, "obj", "scan_shift_tb")
    sources = [CELLS] + MEMORIES + [netlist, bench]
    if os.path.exists(binary) and all(os.path.getmtime(binary) > os.path.getmtime(path) for path in sources):
        return binary
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "--top-module", "scan_shift_tb",
               "-Mdir", os.path.join(out_dir, "obj"), "-o", "scan_shift_tb",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources
    log_path = os.path.join(out_dir, "build.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    if code != 0 or not os.path.exists(binary):
        print(open(log_path).read()[-3000:])
        sys.exit(f"FAIL: Verilator could not build the bench (exit {code}); see {log_path}")
    return binary


def run(binary, out_dir):
    log_path = os.path.join(out_dir, "shift.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run([binary], stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS,
                                    cwd=out_dir)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    lines = open(log_path).read().splitlines()
    verdict = "pass" if "SCAN SHIFT PASS" in lines else "fail" if "SCAN SHIFT FAIL" in lines else "broken"
    if verdict == "broken":
        print("\n".join(lines[-20:]))
        sys.exit(f"FAIL: the simulation ended without a verdict (exit {code}); see {log_path}")
    return verdict, lines


def default_netlist():
    for name in ("final.v", "stitch.v"):
        path = os.path.join(BUILD, "expander", name)
        if os.path.exists(path):
            return path
    return os.path.join(BUILD, "expander", "final.v")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=default_netlist())
    parser.add_argument("--chains", default=os.path.join(BUILD, "expander", "reports", "scan_chains.csv"))
    parser.add_argument("--out", default=os.path.join(BUILD, "scan_shift"))
    parser.add_argument("--seed", type=int, default=0x5CA11ED)
    parser.add_argument("--negative", action="store_true",
                        help="run on a copy with one chain cut and one reordered, which must fail")
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.chains):
        if not os.path.exists(path):
            sys.exit(f"FAIL: {path} does not exist")
    chains = read_chains(arguments.chains)
    stem = os.path.splitext(os.path.basename(arguments.netlist))[0]
    out_dir = os.path.join(arguments.out, stem + ("_negative" if arguments.negative else ""))
    os.makedirs(out_dir, exist_ok=True)
    print(f"netlist {arguments.netlist}, chain table {arguments.chains}")

    netlist = arguments.netlist
    faults = {}
    if arguments.negative:
        netlist = os.path.join(out_dir, "faulty.v")
        faults = faulty_copy(arguments.netlist, chains, netlist)
        for chain, fault in faults.items():
            print(f"fault in chain {chain}: {fault}")

    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), "--out", CELLS], check=True)
    bench = os.path.join(out_dir, "scan_shift_tb.sv")
    write_bench(chains, bench, arguments.seed)
    binary = build(netlist, bench, out_dir)
    verdict, lines = run(binary, out_dir)
    for line in lines:
        if line.startswith("chain") or re.match(r"\d+ passed, \d+ failed", line) or line.startswith("SCAN"):
            print(line)

    if not arguments.negative:
        return 0 if verdict == "pass" else 1

    failing = {int(match.group(1)) for line in lines
               for match in [re.match(r"chain\s+(\d+): .*FAILED", line)] if match}
    cut_caught = any(re.match(rf"chain\s+{CUT_CHAIN}: .*scan_out FAILED", line) for line in lines)
    swap_caught = any(re.match(rf"chain\s+{SWAPPED_CHAIN}: .*flop states FAILED", line) for line in lines)
    others = failing - set(faults)
    print(f"negative case: cut chain {CUT_CHAIN} {'caught' if cut_caught else 'NOT caught'}, "
          f"reordered chain {SWAPPED_CHAIN} {'caught' if swap_caught else 'NOT caught'}, "
          f"{len(others)} other chains failing")
    return 0 if cut_caught and swap_caught and not others else 1


if __name__ == "__main__":
    sys.exit(main())
