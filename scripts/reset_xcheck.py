#!/usr/bin/env python3
# ----------------------------------------------------------------------
# reset_xcheck.py: four-state reset check of a netlist in Icarus
# ----------------------------------------------------------------------
"""Simulates a netlist of the expander from an all-X start through both
resets and fails if a control output is X or Z after the resets end.
With --negative the core reset is never asserted, and the check must
then fail."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CELLS = os.path.join(ROOT, "build", "sim", "asap7_cells.v")
MEMORIES = [os.path.join(ROOT, "sim", "fakeram7_128x64.sv"),
            os.path.join(ROOT, "sim", "fakeram_256x128.sv")]
BENCH = os.path.join(ROOT, "sim", "reset_xcheck_tb.sv")
COMPILE_SECONDS = 1800
RUN_SECONDS = 1800


def compile_netlist(netlist, out_dir):
    image = os.path.join(out_dir, "reset_xcheck.vvp")
    sources = [CELLS] + MEMORIES + [netlist, BENCH]
    if os.path.exists(image) and all(os.path.getmtime(image) > os.path.getmtime(path) for path in sources):
        return image
    subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "cell_models.py"), "--out", CELLS],
                   check=True)
    command = ["iverilog", "-g2012", "-o", image, "-s", "reset_xcheck_tb"] + [CELLS] + MEMORIES + [netlist, BENCH]
    with open(os.path.join(out_dir, "compile.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=COMPILE_SECONDS)
    if result.returncode != 0:
        print(open(os.path.join(out_dir, "compile.log")).read()[-3000:])
        sys.exit(f"FAIL: iverilog could not compile {netlist}")
    return image


def simulate(image, out_dir, name, plusargs):
    log_path = os.path.join(out_dir, f"{name}.log")
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    text = open(log_path).read()
    lines = [line for line in text.splitlines() if line.strip()]
    if "RESET XCHECK PASS" in lines:
        verdict = "pass"
    elif "RESET XCHECK FAIL" in lines:
        verdict = "fail"
    else:
        verdict = "broken"
    return verdict, code, lines, log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build", "expander", "synth.v"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "reset_xcheck"))
    parser.add_argument("--negative", action="store_true",
                        help="run with the core reset never asserted, which must fail")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.netlist):
        sys.exit(f"FAIL: no netlist {arguments.netlist}")
    stem = os.path.splitext(os.path.basename(arguments.netlist))[0]
    out_dir = os.path.join(arguments.out, stem)
    os.makedirs(out_dir, exist_ok=True)
    image = compile_netlist(arguments.netlist, out_dir)

    name = "negative" if arguments.negative else "reset"
    plusargs = ["+no_core_reset"] if arguments.negative else []
    verdict, code, lines, log_path = simulate(image, out_dir, name, plusargs)
    for line in lines:
        if line.startswith(("reset check", "X at", "RESET XCHECK")) or "samples unknown" in line:
            print(line)

    if verdict == "broken":
        print(f"FAIL: the simulation ended without a verdict (exit {code}); see {log_path}")
        return 1
    if arguments.negative:
        caught = verdict == "fail" and any(line.startswith("s_axis_tready") and "FAILED" in line
                                           for line in lines)
        print(f"negative case: {'caught' if caught else 'NOT caught'} "
              f"(no core reset, s_axis_tready must be unknown)")
        return 0 if caught else 1
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
