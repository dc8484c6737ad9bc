#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_survivor_checks.py: proofs and checks of the listed survivors
# ----------------------------------------------------------------------

import argparse
import json
import os
import random
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.join(ROOT, "tests", "survivors")
BUILD = os.path.join(ROOT, "build", "survivors")
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests", "arc_setup"))
sys.dont_write_bytecode = True

import b32  # noqa: E402
import run_setup_checks as setup  # noqa: E402
from expander_model import arc_setup  # noqa: E402

TURN = 1 << 24


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def write(name, text):
    path = os.path.join(BUILD, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def edit(text, old, new):
    # An edit that no longer matches the RTL stops the check
    if text.count(old) != 1:
        raise SystemExit("cannot apply edit, %r found %d times" % (old, text.count(old)))
    return text.replace(old, new)


def prove(name, top, sources, command):
    script = "\n".join([
        "read_slang --single-unit --top %s %s" % (top, " ".join(sources)),
        "proc",
        "flatten",
        "opt -full",
        "tee -o %s.result %s" % (name, command),
    ]) + "\n"
    write(name + ".ys", script)
    result_path = os.path.join(BUILD, name + ".result")
    if os.path.exists(result_path):
        os.remove(result_path)
    done = subprocess.run(["yosys", "-q", "-s", name + ".ys"], cwd=BUILD, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True, timeout=600)
    text = open(result_path).read() if os.path.exists(result_path) else ""
    if done.returncode == 0 and "SUCCESS!" in text:
        return "proved"
    if done.returncode == 0 and "FAIL!" in text:
        return "counterexample"
    sys.stdout.write(done.stdout[-2000:])
    return "no verdict"


# ======================================================================
# join_unit: magnitude test of two negative operands inverted
# ======================================================================

def compare_module(functions, name):
    return ("module %s (\n  input  logic [31:0] a,\n  input  logic [31:0] b,\n  output logic        y\n);\n\n"
            "%s\n\n  assign y = greater(a, b);\n\nendmodule\n" % (name, functions))


def check_compare(negative):
    rtl = read("rtl/join_unit.sv")
    first = rtl.index("  function automatic logic is_nan")
    last = rtl.index("endfunction", rtl.index("function automatic logic greater")) + len("endfunction")
    functions = rtl[first:last]
    copy = edit(functions, "b_mag_larger = (b[30:0] > a[30:0]);", "b_mag_larger = !(b[30:0] > a[30:0]);")
    sources = [write("compare.sv", compare_module(functions, "compare_original") + "\n"
                     + compare_module(copy, "compare_copy")),
               os.path.join(HERE, "compare_miter.sv")]
    allowed = "" if negative else " -set negative_allowed 0"
    return prove("compare", "compare_miter", sources, "sat -prove hold 1" + allowed)


def check_sign(negative):
    sources = [os.path.join(ROOT, "rtl", "expander_pkg.sv"), os.path.join(ROOT, "rtl", "fp_mul.sv"),
               os.path.join(HERE, "sign_miter.sv")]
    allowed = "" if negative else " -set signed_doubling 0"
    return prove("sign", "sign_miter", sources,
                 "sat -tempinduct -prove hold 1 -set-init-zero -maxsteps 6" + allowed)


# ======================================================================
# newton_factor: zero test stuck at 0
# ======================================================================

def lowest_quotient_records(rng):
    # r = q 8e is exact where 8e is a power of two, and normal from
    # exponent field 124 of e up
    records = []
    sweeps = [TURN, -TURN, TURN - 1, 1, -1, 12345]
    for bucket in range(128):
        for fraction in (bucket << 16, (bucket << 16) | 0xFFFF, (bucket << 16) | rng.getrandbits(16)):
            q = setup.pattern(0, 1, fraction)
            e = setup.pattern(0, rng.randint(124, 200), 0)
            r = b32.b32_mul(q, b32.b32_mul(e, b32.EIGHT))
            records.append((r, rng.choice(sweeps), e))
            records.append((r | (1 << 31), rng.choice(sweeps), e))
    for _ in range(256):
        q = setup.pattern(0, 1, rng.getrandbits(23))
        e = setup.random_normal(rng, 124, 230, 0)
        records.append((b32.b32_mul(q, b32.b32_mul(e, b32.EIGHT)), rng.randint(-TURN, TURN), e))
    return records


def check_factor(negative, jobs):
    rtl = read("rtl/newton_factor.sv")
    copy = edit(rtl, "if (correction[30:23] == 8'd0) begin", "if (1'b0) begin")
    if negative:
        # 2^64 for a zero correction, so the lowest quotients draw chords
        copy = edit(rtl, "factor = FP_ONE_HALF;", "factor = 32'h5F80_0000;")
    factor_path = write("newton_factor.sv", copy)
    setup.SOURCES = [factor_path if source == "rtl/newton_factor.sv" else source for source in setup.SOURCES]
    setup.BUILD = os.path.join(BUILD, "arc_setup")
    os.makedirs(setup.BUILD, exist_ok=True)
    binary = setup.build(jobs)

    # The copy's factor must differ from the adder, else nothing is tested
    changed = [row for row in setup.simulate(binary, "factor") if row[0] == "mismatch"]

    rng = random.Random(1)
    records = lowest_quotient_records(rng)
    lines = ["%08x %08x %08x 00000000 00000000 00000000" % (r, s & 0xFFFFFFFF, e) for r, s, e in records]
    rows = setup.simulate(binary, "setup", lines)
    lowest, differ = 0, 0
    for row in rows:
        r, sweep, e = records[int(row[0])]
        reject, count, step = int(row[2]), int(row[3]), int(row[5], 16)
        q = b32.b32_div(r, b32.b32_mul(e, b32.EIGHT))
        if (q >> 23) & 0xFF == 1 and not q >> 31:
            lowest += 1
        n, want_step, _, _ = arc_setup(r, sweep, e)
        want = (1, 0, 0) if n is None else (0, n, abs(want_step) % (1 << 42))
        got = (reject, 0, 0) if reject else (reject, count, step)
        if got != want:
            differ += 1
    print("factor   %d corrections with a changed factor; %d records, %d with q at exponent 1, "
          "%d set-ups differ from the model" % (len(changed), len(rows), lowest, differ))
    if len(rows) != len(records) or not changed or lowest < 384:
        return "no verdict"
    return "set-ups differ" if differ else "set-ups equal"


# ======================================================================
# vertex_issue: reset value of order_room stuck at 1
# ======================================================================

def check_room_reset(negative):
    # The reset value must reach the flip-flop as a constant 1 at pin B of
    # the $mux that rst selects, which is all that the mutant forces.
    rtl = read("rtl/vertex_issue.sv")
    if negative:
        rtl = edit(rtl, "order_room  <= 1'b1;", "order_room  <= 1'b0;")
    sources = [os.path.join(ROOT, "rtl", name) for name in
               ("cordic_pkg.sv", "expander_pkg.sv", "delay_line.sv", "control_delay.sv", "fp_mul.sv")]
    sources.append(write("vertex_issue.sv", rtl))
    write("room_reset.ys", "\n".join([
        "read_slang --single-unit --top vertex_issue %s" % " ".join(sources),
        "proc",
        "opt_clean",
        "write_json room_reset.json",
    ]) + "\n")
    done = subprocess.run(["yosys", "-q", "-s", "room_reset.ys"], cwd=BUILD, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, text=True, timeout=600)
    if done.returncode != 0:
        return "no verdict"
    module = json.load(open(os.path.join(BUILD, "room_reset.json")))["modules"]["vertex_issue"]
    room = module["netnames"]["order_room"]["bits"]
    reset = module["netnames"]["rst"]["bits"]
    cells = module["cells"].values()
    flops = [cell for cell in cells if cell["type"] == "$dff" and cell["connections"]["Q"] == room]
    if len(flops) != 1:
        return "no verdict"
    muxes = [cell for cell in cells if cell["type"] == "$mux"
             and cell["connections"]["Y"] == flops[0]["connections"]["D"]]
    if len(muxes) != 1 or muxes[0]["connections"]["S"] != reset:
        return "no verdict"
    return "reset value 1" if muxes[0]["connections"]["B"] == ["1"] else "reset value not 1"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--negative", action="store_true", help="require each check to fail on a wrong copy")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()
    os.makedirs(BUILD, exist_ok=True)

    if args.negative:
        expected = {"compare": "counterexample", "sign": "counterexample", "factor": "set-ups differ",
                    "room": "reset value not 1"}
    else:
        expected = {"compare": "proved", "sign": "proved", "factor": "set-ups equal", "room": "reset value 1"}
    verdicts = {
        "compare": check_compare(args.negative),
        "sign": check_sign(args.negative),
        "factor": check_factor(args.negative, args.jobs),
        "room": check_room_reset(args.negative),
    }

    failed = 0
    for name, verdict in verdicts.items():
        good = verdict == expected[name]
        failed += not good
        print("%-8s %-16s %s" % (name, verdict, "as expected" if good else "FAILED, expected " + expected[name]))
    print("FAILED" if failed else "passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
