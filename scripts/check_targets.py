#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_targets.py: SLVT share and vertex-register fan-out of a DEF
# ----------------------------------------------------------------------
"""Holds a DEF of the expander to the SLVT share and the fan-out limit of
the vertex-pipeline registers. With --negative a copy of the DEF with
both targets broken is written and checked, and both checks must fail."""

import argparse
import os
import re
import sys
from collections import Counter

# ======================================================================
# Targets
# ======================================================================

SLVT_MAX_PCT = 25.0
FANOUT_MAX = 16

# Registers that a vertex passes through, from the point-ring read to the
# side-ring write: the registered read data, the issuer, the segment and
# join units, and the output packer's write side. Synthesis names a_clamped
# ev_clamped, b_vertex ev_latency_valid, and bit 0 of each side's write
# pointer g_side[s].g_macro[1].first_here; under g_side[ lie only that bit
# and the macro-pin registers.
VERTEX_PREFIXES = (
    "g_point_buffer[",
    "u_vertex_issue.",
    "u_segment_unit.",
    "u_join_unit.",
    "u_output_packer.a_vertex",
    "u_output_packer.a_end",
    "u_output_packer.a_stamp[",
    "u_output_packer.a_count[",
    "u_output_packer.a_flush[",
    "u_output_packer.a_point0[",
    "u_output_packer.a_point1[",
    "u_output_packer.ev_clamped[",
    "u_output_packer.write_pointer[",
    "u_output_packer.hold_valid[",
    "u_output_packer.hold_point[",
    "u_output_packer.g_side[",
    "u_output_packer.ev_latency_valid",
    "u_output_packer.b_stamp[",
)

# Physical cells that are not counted as cells
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(L|R|SL|SRAM)$")
FLOP = re.compile(r"(SDF|DFF)\w*_ASAP7_75t_\w+$")
FLOP_OUTPUTS = ("QN", "Q")

# Cells counted through, with their input and output pins
REPEATER = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_\w+$")


# ======================================================================
# DEF
# ======================================================================

def plain(name):
    return name.replace("\\", "")


def statements(lines):
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


class Design:
    """Components and net connections of a DEF."""

    def __init__(self, path):
        self.components = {}
        self.raw_names = {}
        self.nets = {}
        section = None
        lines = {"COMPONENTS": [], "NETS": []}
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        section = None
                    else:
                        lines[section].append(line)
                elif words[0] in lines:
                    section = words[0]
        if not lines["COMPONENTS"] or not lines["NETS"]:
            raise ValueError(f"{path} has no COMPONENTS or no NETS section")
        for text in statements(lines["COMPONENTS"]):
            words = text.split()
            if words[0] != "-":
                raise ValueError(f"unparsed component line in {path}: {text[:80]}")
            self.components[plain(words[1])] = words[2]
            self.raw_names[plain(words[1])] = words[1]
        for text in statements(lines["NETS"]):
            words = text.split()
            if words[0] != "-":
                raise ValueError(f"unparsed net line in {path}: {text[:80]}")
            connections = re.findall(r"\( (\S+) (\S+) \)", text.split(" + ")[0])
            self.nets[plain(words[1])] = [(plain(inst), pin) for inst, pin in connections]
        self.pin_net = {}
        for net, connections in self.nets.items():
            for connection in connections:
                self.pin_net[connection] = net


# ======================================================================
# Checks
# ======================================================================

def slvt_share(design):
    flavors = Counter()
    for master in design.components.values():
        if PHYSICAL.match(master):
            continue
        match = STANDARD_CELL.match(master)
        if match:
            flavors[match.group(1)] += 1
    cells = sum(flavors.values())
    if cells == 0:
        raise ValueError("no standard cells found")
    return 100.0 * flavors["SL"] / cells, cells, flavors


def sinks(design, net, through=None):
    """Leaf loads of a net, counted through buffers and inverters."""
    count = 0
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design.nets.get(current, []):
            if inst == "PIN":
                count += 1
                continue
            master = design.components.get(inst, "")
            if REPEATER.match(master) and pin == "A":
                output = design.pin_net.get((inst, "Y"))
                if output is not None:
                    pending.append(output)
            elif (inst, pin) != through and not (REPEATER.match(master) and pin == "Y"):
                count += 1
    return count


def vertex_fanouts(design):
    fanouts = {}
    for inst, master in design.components.items():
        if not FLOP.match(master) or not inst.startswith(VERTEX_PREFIXES):
            continue
        for pin in FLOP_OUTPUTS:
            net = design.pin_net.get((inst, pin))
            if net is not None:
                fanouts[inst] = sinks(design, net, through=(inst, pin))
    return fanouts


def check(path, report_path=None):
    """Results as (name, passed, detail)."""
    results = []
    try:
        design = Design(path)
        share, cells, flavors = slvt_share(design)
        fanouts = vertex_fanouts(design)
    except (OSError, ValueError) as error:
        return [("read", False, f"{path}: {error}")]

    flavor_text = ", ".join(f"{flavor}VT {flavors[flavor]}" for flavor in ("L", "R", "SL", "SRAM") if flavors[flavor])
    results.append(("slvt share", share <= SLVT_MAX_PCT,
                    f"{share:.1f}% of {cells} cells ({flavor_text}), limit {SLVT_MAX_PCT:.0f}%"))

    if not fanouts:
        results.append(("vertex fan-out", False, "no vertex-pipeline registers found"))
        return results
    unmatched = [prefix for prefix in VERTEX_PREFIXES if not any(inst.startswith(prefix) for inst in fanouts)]
    if unmatched:
        results.append(("vertex fan-out", False, f"prefixes that match no register: {', '.join(unmatched)}"))
        return results
    over = sorted(((count, inst) for inst, count in fanouts.items() if count > FANOUT_MAX), reverse=True)
    worst_count, worst_inst = max((count, inst) for inst, count in fanouts.items())
    detail = (f"{len(over)} of {len(fanouts)} vertex-pipeline registers drive more than {FANOUT_MAX} sinks; "
              f"largest {worst_count} ({worst_inst})")
    results.append(("vertex fan-out", not over, detail))
    if report_path:
        with open(report_path, "w") as out:
            out.write(f"# generated by scripts/check_targets.py from {path}\n")
            out.write("sinks,register\n")
            for count, inst in sorted(((count, inst) for inst, count in fanouts.items()), reverse=True):
                if count > FANOUT_MAX:
                    out.write(f"{count},{inst}\n")
    return results


# ======================================================================
# Negative case
# ======================================================================

def write_bad_copy(path, bad_path):
    """Copy of a DEF with SLVT cells over the limit and one vertex register
    driving more than the fan-out limit."""
    design = Design(path)
    fanouts = vertex_fanouts(design)
    target = max((count, inst) for inst, count in fanouts.items() if count <= FANOUT_MAX)[1]
    target_net = design.pin_net[(target, "QN")] if (target, "QN") in design.pin_net else design.pin_net[(target, "Q")]

    # Input pins of other registers' data, moved onto the target's net
    moved = []
    for inst, master in design.components.items():
        if len(moved) > FANOUT_MAX + 4:
            break
        if FLOP.match(master) and inst != target and (inst, "D") in design.pin_net:
            moved.append((inst, "D"))
    moved_set = set(moved)

    # Every second logic cell becomes SLVT
    logic = [inst for inst, master in design.components.items()
             if STANDARD_CELL.match(master) and not PHYSICAL.match(master) and not FLOP.match(master)]
    to_slvt = set(logic[::2])

    section = None
    with open(path) as source, open(bad_path, "w") as out:
        for line in source:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            elif words and words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
            if section == "COMPONENTS" and len(words) > 2 and words[0] == "-" and plain(words[1]) in to_slvt:
                line = re.sub(r"_ASAP7_75t_(L|R)\b", "_ASAP7_75t_SL", line, count=1)
            elif section == "NETS":
                for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                    if (plain(inst), pin) in moved_set:
                        line = line.replace(f"( {inst} {pin} )", "")
                if len(words) > 1 and words[0] == "-" and plain(words[1]) == target_net:
                    # The pins go ahead of the net's first property, where
                    # the net's connections end
                    added = " ".join(f"( {design.raw_names[inst]} {pin} )" for inst, pin in moved)
                    line = line.rstrip("\n")
                    if " + " in line:
                        head, rest = line.split(" + ", 1)
                        line = head + " " + added + " + " + rest
                    elif line.endswith(";"):
                        line = line[:-1] + " " + added + " ;"
                    else:
                        line = line + " " + added
                    line += "\n"
            out.write(line)
    return target, len(moved), len(to_slvt)


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", default="build/expander/place.def")
    parser.add_argument("--out", default="build/targets")
    parser.add_argument("--negative", action="store_true",
                        help="check a copy with both targets broken, which must fail")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    stem = os.path.splitext(os.path.basename(arguments.def_path))[0]

    path = arguments.def_path
    if arguments.negative:
        path = os.path.join(arguments.out, f"{stem}_bad.def")
        target, moved, swapped = write_bad_copy(arguments.def_path, path)
        print(f"bad copy {path}: {swapped} logic cells made SLVT, {moved} data pins moved onto {target}")
    report_path = os.path.join(arguments.out, f"{stem}_fanout.csv")
    results = check(path, report_path)

    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")

    if arguments.negative:
        verdicts = {name: passed for name, passed, _ in results}
        listed = any(line.rstrip().endswith("," + target) for line in open(report_path))
        caught = verdicts.get("slvt share") is False and verdicts.get("vertex fan-out") is False and listed
        print(f"negative case: {'caught' if caught else 'NOT caught'} "
              f"(both checks must fail, with {target} listed over the limit)")
        return 0 if caught else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
