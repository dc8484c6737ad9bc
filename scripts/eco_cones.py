#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_cones.py: fan-in cones of new registers for a netlist ECO
# ----------------------------------------------------------------------
"""Writes the cells that an ECO must add, as a Tcl file that eco/netlist.tcl reads.

The registers of the patched netlist that the base netlist lacks are the new
registers. Each one is copied with the combinational cone ahead of its data
pin. A cone ends at a register or macro output, a port, a tie cell, or a net
whose name the base database also has, since that net carries the same RTL
signal there. Cells keep their synthesized names with the prefix ``eco1.``,
and registers keep their names unchanged so that equivalence pairs them.
"""

import argparse
import glob
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\($")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\)\s*,?\s*$")
ANONYMOUS = re.compile(r"^_\d+_$")


def plain(name):
    """Netlist identifier without its escape."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace(" ", "")


def read_netlist(path):
    """Instances as {name: (master, {pin: net})}, in file order."""
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
                    current = plain(match.group(2))
                    instances[current] = (match.group(1), {})
                continue
            if line.strip() == ");":
                current = None
                continue
            match = CONNECTION.match(line)
            if match:
                instances[current][1][match.group(1)] = plain(match.group(2))
    return instances


def read_ports(path):
    """Port bit names of the top module."""
    ports = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", line)
            if not match:
                continue
            name = plain(match.group(5))
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def read_directions(liberty_dir):
    """Output pin names of each cell in the Liberty files."""
    outputs = {}
    for path in glob.glob(f"{liberty_dir}/*.lib"):
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if cell and pin and re.match(r"^\s*direction\s*:\s*\"?output", line):
                    outputs[cell].add(pin)
    return outputs


def read_def_nets(path):
    """Net names of a DEF file."""
    names = set()
    inside = False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if inside:
                match = re.match(r"^\s*-\s+(\S+)", line)
                if match:
                    names.add(match.group(1).replace("\\", ""))
    return names


def is_register(master):
    return master.startswith(("DFF", "SDF", "ASYNC_DFF", "DHL", "DLL", "ICG")) or master.startswith("fakeram")


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--new", required=True, help="synthesized patched netlist")
    parser.add_argument("--old", required=True, help="synthesized base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the base database")
    parser.add_argument("--liberty", required=True, help="folder of the run-time Liberty copies")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    new = read_netlist(arguments.new)
    old = read_netlist(arguments.old)
    ports = read_ports(arguments.new)
    outputs = read_directions(arguments.liberty)
    base_nets = read_def_nets(arguments.def_file)

    # Driver of every net of the patched netlist
    drivers = {}
    for name, (master, pins) in new.items():
        if master.startswith("fakeram"):
            continue
        if master not in outputs:
            sys.exit(f"eco_cones: no Liberty cell {master} for {name}")
        for pin, net in pins.items():
            if pin in outputs[master]:
                drivers[net] = (name, pin)

    new_registers = sorted(name for name, (master, _) in new.items()
                           if is_register(master) and name not in old)
    if not new_registers:
        sys.exit("eco_cones: the patched netlist has no new register")

    # Cone walk from every input of the new registers but the clock
    cells = {}
    leaves = {}
    pending = []
    for name in new_registers:
        master, pins = new[name]
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in outputs[master] and pin != "CLK":
                pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves[net] = "port"
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver in the patched netlist")
        driver, pin = drivers[net]
        master, pins = new[driver]
        if driver in new_registers:
            continue
        if is_register(master):
            if driver not in old:
                sys.exit(f"eco_cones: register {driver} is neither new nor in the base netlist")
            leaves[net] = f"register {driver} {pin}"
            continue
        if is_tie(master):
            leaves[net] = "tie_high" if master.startswith("TIEHI") else "tie_low"
            continue
        if not ANONYMOUS.match(net) and net in base_nets:
            leaves[net] = "net"
            continue
        cells[driver] = (master, pins)
        for input_pin, input_net in pins.items():
            if input_pin not in outputs[master]:
                pending.append(input_net)

    # Nets made by the ECO: every net of a copied cell that is not a leaf
    made = set()
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin == "CLK":
                continue
            if net not in leaves:
                made.add(net)

    with open(arguments.out, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from the synthesized patched netlist; do not edit\n")
        out.write(f"# {len(new_registers)} new registers, {len(cells) - len(new_registers)} cone cells, "
                  f"{len(leaves)} leaf nets\n\n")
        out.write("set eco_registers {\n")
        for name in new_registers:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\n\n")
        out.write("# name master {pin net ...}; CLK is left to the clock stage\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = cells[name]
            pairs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()) if pin != "CLK")
            out.write(f"  {{{tcl_word(name)} {master} {{{pairs}}}}}\n")
        out.write("}\n\n")
        out.write("# net kind: port, net, tie_high, tie_low or register NAME PIN\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            out.write(f"  {tcl_word(net)} {tcl_word(leaves[net])}\n")
        out.write("}\n\n")
        out.write("set eco_nets {\n")
        for net in sorted(made):
            out.write(f"  {tcl_word(net)}\n")
        out.write("}\n")
    print(f"eco_cones: {len(new_registers)} new registers, {len(cells) - len(new_registers)} cone cells, "
          f"{len(leaves)} leaf nets, {len(made)} new nets")


if __name__ == "__main__":
    main()
