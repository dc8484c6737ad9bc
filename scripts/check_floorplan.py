#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_floorplan.py: floorplan and scan targets of the placed design
# ----------------------------------------------------------------------
"""Holds the flow's settings and the floorplan and placed DEFs of the
expander to the specification's floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys

# ======================================================================
# Targets
# ======================================================================

UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE = 2.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
KEEPOUT_SIZE_UM = 15.0
KEEPOUT_X_FRACTION = 0.40
KEEPOUT_Y_FRACTION = 0.55
KEEPOUT_ROUTE_LAYERS = ["M1", "M2", "M3"]
SIDE_CHANNEL_UM = 12.0
SIDE_CHANNEL_TOLERANCE_UM = 1.0
TAP_DISTANCE_UM = 30.0
SCAN_CHAINS = 16
SCAN_CFG_CHAIN = 15
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
POWER_ONLY_LAYERS = ["M8", "M9"]
SUPPLY_NETS = ["VDD", "VSS"]
POINT_BUFFER = "fakeram7_128x64"
SIDE_BUFFER = "fakeram_256x128"
MACRO_COUNT = 4

PIN_SIDES = [
    ("s_axis_*", "west"),
    ("m_axis_*", "east"),
    ("reg_*", "north"),
    ("clk", "north"),
    ("cfg_clk", "north"),
    ("rst_n", "north"),
    ("cfg_rst_n", "north"),
    ("scan_*", "north"),
    ("test_mode", "north"),
]

# Stages whose database holds the stitched chains
STITCHED_STAGES = ["stitch", "cts", "route", "final"]

# Placement position tolerance, one site
GRID_TOLERANCE_UM = 0.054


# ======================================================================
# Readers
# ======================================================================

def read_config(path):
    """Plain 'set name value' lines of the flow settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if not match:
                continue
            value = match.group(2)
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].split()
            settings[match.group(1)] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def statements(lines):
    """Join a DEF section's lines into statements that end with ';'."""
    current = []
    for line in lines:
        current.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(current)
            current = []


class Def:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.net_layers = {}
        self.special_wires = {}
        sections = {}
        section = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section:
                    if words[0] == "END" and len(words) > 1 and words[1] == section:
                        section = None
                    else:
                        sections[section].append(line)
                    continue
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    section = words[0]
                    sections[section] = []
                elif words[0] == "UNITS":
                    self.units = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    self.die = [number / self.units for number in numbers[:4]]
                elif words[0] == "ROW":
                    self.rows.append({
                        "x": float(words[3]) / self.units,
                        "y": float(words[4]) / self.units,
                        "count": int(words[7]),
                        "step": float(words[11]) / self.units,
                    })
        for text in statements(sections.get("COMPONENTS", [])):
            self.read_component(text)
        for text in statements(sections.get("PINS", [])):
            self.read_pin(text)
        for text in statements(sections.get("BLOCKAGES", [])):
            self.read_blockage(text)
        for text in statements(sections.get("NETS", [])):
            self.read_net(text)
        for text in statements(sections.get("SPECIALNETS", [])):
            self.read_special_net(text)

    def read_component(self, text):
        words = text.split()
        name, master = words[1], words[2]
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
        entry = {"master": master, "status": None}
        if placed:
            entry.update({
                "status": placed.group(1),
                "x": float(placed.group(2)) / self.units,
                "y": float(placed.group(3)) / self.units,
                "orient": placed.group(4),
            })
        self.components[name] = entry

    def read_pin(self, text):
        words = text.split()
        name = words[1]
        net = re.search(r"\+ NET (\S+)", text)
        use = re.search(r"\+ USE (\w+)", text)
        ports = []
        for port in text.split("+ PORT")[1:] or [text]:
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not layer or not placed:
                continue
            x = float(placed.group(2))
            y = float(placed.group(3))
            corners = [float(layer.group(index)) for index in range(2, 6)]
            if placed.group(4) in ("E", "W", "FE", "FW"):
                corners = [corners[1], corners[0], corners[3], corners[2]]
            box = [(x + corners[0]) / self.units, (y + corners[1]) / self.units,
                   (x + corners[2]) / self.units, (y + corners[3]) / self.units]
            ports.append({"layer": layer.group(1), "box": box})
        self.pins[name] = {
            "net": net.group(1) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "ports": ports,
        }

    def read_blockage(self, text):
        kind = "placement" if "PLACEMENT" in text else "routing"
        layer = re.search(r"LAYER (\S+)", text)
        numbers = [float(value) / self.units for value in
                   re.findall(r"\( (-?\d+) (-?\d+) \)", text) for value in value]
        self.blockages.append({
            "kind": kind,
            "layer": layer.group(1) if layer else None,
            "box": numbers[:4],
        })

    def read_net(self, text):
        name = text.split()[1]
        connections = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        self.nets[name] = [(inst, pin) for inst, pin in connections]
        self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+|Pad)", text))

    def read_special_net(self, text):
        name = text.split()[1]
        wires = []
        for segment in re.split(r"\+ ROUTED |NEW ", text)[1:]:
            match = re.match(r"(\S+) (\d+) (.*)", segment)
            if not match:
                continue
            layer, width = match.group(1), float(match.group(2)) / self.units
            points = []
            for x_text, y_text in re.findall(r"\( (\S+) (\S+) (?:\S+ )?\)", match.group(3)):
                x = points[-1][0] if x_text == "*" else float(x_text) / self.units
                y = points[-1][1] if y_text == "*" else float(y_text) / self.units
                points.append((x, y))
            if len(points) >= 2:
                wires.append((layer, width, points[0], points[1]))
            elif points:
                wires.append((layer, width, points[0], points[0]))
        self.special_wires[name] = wires

    def core(self):
        """Bounding box of the rows."""
        x0 = min(row["x"] for row in self.rows)
        y0 = min(row["y"] for row in self.rows)
        x1 = max(row["x"] + row["count"] * row["step"] for row in self.rows)
        y1 = max(row["y"] for row in self.rows) + 0.27
        return [x0, y0, x1, y1]


# ======================================================================
# Report
# ======================================================================

class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0
        self.skipped = 0

    def check(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if good:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, detail):
        print(f"FAIL {name}: {detail}")
        self.skipped += 1

    def info(self, name, detail):
        print(f"INFO {name}: {detail}")


def near(value, target, tolerance=GRID_TOLERANCE_UM):
    return abs(value - target) <= tolerance


def overlap(box_a, box_b):
    return (min(box_a[2], box_b[2]) - max(box_a[0], box_b[0]) > 1e-6 and
            min(box_a[3], box_b[3]) - max(box_a[1], box_b[1]) > 1e-6)


def matches(name, pattern):
    return re.fullmatch(pattern.replace("*", ".*").replace("[", r"\[").replace("]", r"\]"), name)


# ======================================================================
# Checks
# ======================================================================

def check_settings(report, settings):
    expected = {
        "core_utilization_pct": UTILIZATION_PCT,
        "utilization_tolerance": UTILIZATION_TOLERANCE,
        "core_aspect": ASPECT,
        "keepout_size_um": KEEPOUT_SIZE_UM,
        "keepout_x_fraction": KEEPOUT_X_FRACTION,
        "keepout_y_fraction": KEEPOUT_Y_FRACTION,
        "side_channel_um": SIDE_CHANNEL_UM,
        "tap_distance_um": TAP_DISTANCE_UM,
        "scan_chain_count": SCAN_CHAINS,
        "scan_cfg_chain": SCAN_CFG_CHAIN,
    }
    wrong = []
    for name, value in expected.items():
        if name not in settings or not near(float(settings[name]), value, 1e-9):
            wrong.append(f"{name} = {settings.get(name)} (target {value})")
    lists = {
        "keepout_route_layers": KEEPOUT_ROUTE_LAYERS,
        "signal_layers": SIGNAL_LAYERS,
        "power_only_layers": POWER_ONLY_LAYERS,
    }
    for name, value in lists.items():
        if settings.get(name) != value:
            wrong.append(f"{name} = {settings.get(name)} (target {value})")
    top = SIGNAL_LAYERS[-1]
    if settings.get("max_routing_layer") != top:
        wrong.append(f"max_routing_layer = {settings.get('max_routing_layer')} (target {top})")
    if settings.get("supply_pin_layer") != POWER_ONLY_LAYERS[-1]:
        wrong.append(f"supply_pin_layer = {settings.get('supply_pin_layer')}")
    report.check("settings", not wrong, "; ".join(wrong) or "flow settings equal the targets")


def check_utilization(report, floorplan, sizes):
    core = floorplan.core()
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    used = 0.0
    missing = set()
    for component in floorplan.components.values():
        if component["master"] not in sizes:
            missing.add(component["master"])
            continue
        width, height = sizes[component["master"]]
        used += width * height
    utilization = 100.0 * used / (core_width * core_height)
    good = abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE and not missing
    detail = (f"{utilization:.1f}% of a {core_width:.2f} x {core_height:.2f} um core "
              f"at the floorplan (target {UTILIZATION_PCT:.0f} +/- {UTILIZATION_TOLERANCE:.0f})")
    if missing:
        detail += f"; masters without a LEF size: {sorted(missing)}"
    report.check("utilization", good, detail)
    aspect = core_width / core_height
    report.check("outline", near(aspect, ASPECT, ASPECT_TOLERANCE),
                 f"core aspect {aspect:.3f} (target {ASPECT})")


def check_keepout(report, design, sizes):
    core = design.core()
    width = core[2] - core[0]
    height = core[3] - core[1]
    centre_x = core[0] + KEEPOUT_X_FRACTION * width
    centre_y = core[1] + KEEPOUT_Y_FRACTION * height
    placement = [blockage["box"] for blockage in design.blockages if blockage["kind"] == "placement"]
    found = None
    for box in placement:
        size_good = (box[2] - box[0] >= KEEPOUT_SIZE_UM - 1e-6 and
                     box[3] - box[1] >= KEEPOUT_SIZE_UM - 1e-6 and
                     box[2] - box[0] <= KEEPOUT_SIZE_UM + 0.3 and
                     box[3] - box[1] <= KEEPOUT_SIZE_UM + 0.3)
        centre_good = (near((box[0] + box[2]) / 2, centre_x, 0.3) and
                       near((box[1] + box[3]) / 2, centre_y, 0.3))
        if size_good and centre_good:
            found = box
    report.check("keep-out placement", found is not None,
                 f"hard blockage {found}" if found else
                 f"no {KEEPOUT_SIZE_UM} um blockage centred at ({centre_x:.2f}, {centre_y:.2f})")
    if not found:
        return
    covered = []
    for layer in KEEPOUT_ROUTE_LAYERS:
        if any(blockage["layer"] == layer and blockage["kind"] == "routing" and
               blockage["box"][0] <= found[0] + 1e-6 and blockage["box"][1] <= found[1] + 1e-6 and
               blockage["box"][2] >= found[2] - 1e-6 and blockage["box"][3] >= found[3] - 1e-6
               for blockage in design.blockages):
            covered.append(layer)
    report.check("keep-out routing", covered == KEEPOUT_ROUTE_LAYERS,
                 f"routing blockages on {covered} (target {KEEPOUT_ROUTE_LAYERS})")

    inside = []
    for name, component in design.components.items():
        if component["status"] is None or component["master"] not in sizes:
            continue
        cell_width, cell_height = sizes[component["master"]]
        box = [component["x"], component["y"], component["x"] + cell_width, component["y"] + cell_height]
        if overlap(box, found):
            inside.append(name)
    report.check("keep-out cells", not inside,
                 f"{len(inside)} instances inside, e.g. {inside[:3]}" if inside else "no instance inside")

    crossing = 0
    for net in SUPPLY_NETS:
        for layer, wire_width, start, end in design.special_wires.get(net, []):
            if layer not in ("M1", "M2"):
                continue
            box = [min(start[0], end[0]), min(start[1], end[1]) - wire_width / 2,
                   max(start[0], end[0]), max(start[1], end[1]) + wire_width / 2]
            if overlap(box, found):
                crossing += 1
    report.check("keep-out rails", crossing == 0,
                 f"{crossing} rail segments cross it" if crossing else "rails stop at its edge")


def pin_side(box, die):
    if near(box[0], die[0], 1e-3):
        return "west"
    if near(box[2], die[2], 1e-3):
        return "east"
    if near(box[3], die[3], 1e-3):
        return "north"
    if near(box[1], die[1], 1e-3):
        return "south"
    return "no"


def macro_boxes(design, sizes, master):
    boxes = []
    for name, component in sorted(design.components.items()):
        if component["master"] != master or component["status"] is None:
            continue
        width, height = sizes[master]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, [component["x"], component["y"],
                             component["x"] + width, component["y"] + height], component["orient"]))
    return boxes


def check_pins(report, design, sizes):
    wrong = []
    signal_pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    side_boxes = [box for _, box, _ in macro_boxes(design, sizes, SIDE_BUFFER)]
    point_boxes = [box for _, box, _ in macro_boxes(design, sizes, POINT_BUFFER)]
    side_south = min((box[1] for box in side_boxes), default=design.die[3])
    side_west = min((box[0] for box in side_boxes), default=design.die[2])
    column_south = min((box[1] for box in point_boxes), default=design.die[1])
    column_north = max((box[3] for box in point_boxes), default=design.die[3])
    unassigned = []
    for name, pin in sorted(signal_pins.items()):
        side = next((side for pattern, side in PIN_SIDES if matches(name, pattern)), None)
        if side is None:
            unassigned.append(name)
            continue
        if len(pin["ports"]) != 1:
            wrong.append(f"{name} has {len(pin['ports'])} shapes")
            continue
        box = pin["ports"][0]["box"]
        layer = pin["ports"][0]["layer"]
        actual = pin_side(box, design.die)
        if actual != side:
            wrong.append(f"{name} on the {actual} edge (target {side})")
        elif side == "east" and box[3] > side_south:
            wrong.append(f"{name} is not south of the side buffers")
        elif side == "north" and box[2] > side_west:
            wrong.append(f"{name} is not west of the side buffers")
        elif side == "west" and (box[1] < column_south or box[3] > column_north):
            wrong.append(f"{name} is not beside the point buffers")
        if layer not in SIGNAL_LAYERS:
            wrong.append(f"{name} on {layer}")
    if unassigned:
        wrong.append(f"ports with no planned edge: {unassigned}")
    report.check("pins", not wrong,
                 "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else "")
                 if wrong else f"{len(signal_pins)} signal pins on their planned edges")


def check_macros(report, design, sizes):
    core = design.core()
    point = macro_boxes(design, sizes, POINT_BUFFER)
    side = macro_boxes(design, sizes, SIDE_BUFFER)
    wrong = []
    if len(point) != MACRO_COUNT or len(side) != MACRO_COUNT:
        report.check("macros", False, f"{len(point)} point and {len(side)} side buffers placed")
        return
    for component in design.components.values():
        if component["master"] in (POINT_BUFFER, SIDE_BUFFER) and component["status"] not in ("FIXED", "FIRM"):
            wrong.append("a macro is not fixed")

    # Point buffers: one column flush west, pins facing east
    for name, box, orient in point:
        if not near(box[0], core[0], 1e-3):
            wrong.append(f"{name} not flush with the west edge")
        if orient != "FN":
            wrong.append(f"{name} orientation {orient} (pins must face east, FN)")
    column_centre = (min(box[1] for _, box, _ in point) + max(box[3] for _, box, _ in point)) / 2
    if not near(column_centre, (core[1] + core[3]) / 2, 0.6):
        wrong.append(f"point-buffer column centred at {column_centre:.2f}, core at {(core[1] + core[3]) / 2:.2f}")

    # Side buffers: flush north, east-most flush east, two facing pairs
    side.sort(key=lambda entry: entry[1][0])
    for name, box, _ in side:
        if not near(box[3], core[3], 1e-3):
            wrong.append(f"{name} not flush with the north edge")
    if not near(side[-1][1][2], core[2], 1e-3):
        wrong.append("the east-most side buffer is not flush with the east edge")
    orients = [orient for _, _, orient in side]
    if orients != ["FN", "N", "FN", "N"]:
        wrong.append(f"side-buffer orientations west to east {orients} (target FN N FN N)")
    channels = [side[1][1][0] - side[0][1][2], side[3][1][0] - side[2][1][2]]
    for channel in channels:
        if abs(channel - SIDE_CHANNEL_UM) > SIDE_CHANNEL_TOLERANCE_UM:
            wrong.append(f"pin channel {channel:.2f} um (target {SIDE_CHANNEL_UM})")
    if not near(side[2][1][0], side[1][1][2], 1e-3):
        wrong.append("the pairs do not stand back to back")

    # Legal: inside the core, on the manufacturing grid, no overlap
    boxes = point + side
    for name, box, _ in boxes:
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            wrong.append(f"{name} outside the core")
        if any(abs(value * 1000 - round(value * 1000)) > 1e-6 for value in box[:2]):
            wrong.append(f"{name} off the manufacturing grid")
    for index, (name, box, _) in enumerate(boxes):
        for other, other_box, _ in boxes[index + 1:]:
            if overlap(box, other_box):
                wrong.append(f"{name} overlaps {other}")
    report.check("macros", not wrong, "; ".join(wrong) if wrong else
                 f"point column at x {point[0][1][0]:.2f}, side pairs at x "
                 f"{side[0][1][0]:.2f} to {side[-1][1][2]:.2f}, channels "
                 f"{channels[0]:.2f} and {channels[1]:.2f} um")


def check_layers(report, design):
    wrong = []
    for net, layers in design.net_layers.items():
        above = layers - set(SIGNAL_LAYERS)
        if above:
            wrong.append(f"signal net {net} on {sorted(above)}")
    for net, wires in design.special_wires.items():
        if net not in SUPPLY_NETS and any(layer in POWER_ONLY_LAYERS for layer, *_ in wires):
            wrong.append(f"special net {net} on a power-only layer")
    for name, pin in design.pins.items():
        layers = {port["layer"] for port in pin["ports"]}
        if pin["use"] in ("POWER", "GROUND"):
            if layers != {POWER_ONLY_LAYERS[-1]}:
                wrong.append(f"supply pin {name} on {sorted(layers)}")
        elif layers - set(SIGNAL_LAYERS):
            wrong.append(f"signal pin {name} on {sorted(layers)}")
    supply_layers = set()
    for net in SUPPLY_NETS:
        supply_layers |= {layer for layer, *_ in design.special_wires.get(net, [])}
    if not set(POWER_ONLY_LAYERS) <= supply_layers:
        wrong.append(f"supply mesh lacks {sorted(set(POWER_ONLY_LAYERS) - supply_layers)}")
    report.check("routing layers", not wrong, "; ".join(wrong[:6]) if wrong else
                 f"signals on {SIGNAL_LAYERS[0]}..{SIGNAL_LAYERS[-1]}, "
                 f"{' and '.join(POWER_ONLY_LAYERS)} carry {' and '.join(SUPPLY_NETS)} alone")


def check_scan(report, design, stage):
    flops = {name: component for name, component in design.components.items()
             if re.match(r"(SDF|DFF)\w*_ASAP7_75t_\w+$", component["master"])}
    plain = [name for name, component in flops.items() if component["master"].startswith("DFF")]
    report.check("scan flops", not plain and flops,
                 f"{len(flops) - len(plain)} scan flops, {len(plain)} plain flops"
                 + (f", e.g. {plain[:2]}" if plain else ""))

    # Chains run from scan_in[i] through SI and QN to scan_out[i]
    pin_net = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    stitched = any(pin == "SI" for connections in design.nets.values() for _, pin in connections)
    if not stitched:
        if stage in STITCHED_STAGES:
            report.check("chains", False, f"no SI pin is connected at the {stage} stage")
        else:
            report.skip("chains", f"not stitched yet at the {stage} stage; "
                        f"{SCAN_CHAINS} chains are stitched after placement")
        return

    clock_of = clock_tracer(design, pin_net)

    def reachable(net):
        """Loads of a net and of the buffers that it drives."""
        loads = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design.nets.get(current, []):
                master = design.components.get(inst, {}).get("master", "")
                if master.startswith("BUF") and pin == "A":
                    pending.append(pin_net.get((inst, "Y")))
                else:
                    loads.append((inst, pin))
        return loads

    complete = []
    wrong = []
    for index in range(SCAN_CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{index}]"))
        chain = []
        seen = set()
        while net is not None:
            loads = reachable(net)
            if ("PIN", f"scan_out[{index}]") in loads and chain:
                complete.append((index, chain))
                break
            sinks = [inst for inst, pin in loads if pin == "SI"]
            if len(sinks) != 1 or sinks[0] in seen:
                wrong.append(f"chain {index} breaks after {len(chain)} flops")
                break
            seen.add(sinks[0])
            chain.append(sinks[0])
            net = pin_net.get((sinks[0], "QN"))
    for index, chain in complete:
        clocks = {clock_of(inst) for inst in chain}
        if index == SCAN_CFG_CHAIN and clocks != {"cfg_clk"}:
            wrong.append(f"chain {index} holds clocks {sorted(clocks)} (target cfg_clk alone)")
        if index != SCAN_CFG_CHAIN and clocks != {"clk"}:
            wrong.append(f"chain {index} holds clocks {sorted(clocks)}")
        if re.search(r"\.stage1\b", chain[-1]):
            wrong.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
    chained = sum(len(chain) for _, chain in complete)
    if chained != len(flops):
        wrong.append(f"{len(flops) - chained} scan flops are on no chain")
    report.check("chains", len(complete) == SCAN_CHAINS and not wrong,
                 "; ".join(wrong[:6]) if wrong else
                 f"{len(complete)} chains, {chained} flops, chain {SCAN_CFG_CHAIN} on cfg_clk alone")


def clock_tracer(design, pin_net):
    """Clock port that reaches an instance's CLK pin through buffers,
    inverters and clock gates."""
    driver = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                driver.setdefault(net, ("PIN", pin))
            elif pin in ("Y", "GCLK"):
                driver[net] = (inst, pin)

    def trace(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in driver:
                return None
            source, pin = driver[net]
            if source == "PIN":
                return pin
            master = design.components[source]["master"]
            net = pin_net.get((source, "CLK" if master.startswith("ICG") else "A"))
        return None
    return trace


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/config.tcl")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the stage under check")
    parser.add_argument("--stage", default="place", help="flow stage of the placed DEF")
    arguments = parser.parse_args()

    settings = read_config(arguments.config)
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += [os.path.join(platform, f"{master}.lef") for master in (POINT_BUFFER, SIDE_BUFFER)]
    sizes = read_lef_sizes(lefs)

    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    report = Report()

    check_settings(report, settings)
    check_utilization(report, floorplan, sizes)
    check_keepout(report, placed, sizes)
    check_pins(report, placed, sizes)
    check_macros(report, placed, sizes)
    check_layers(report, placed)
    check_scan(report, placed, arguments.stage)

    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in placed.components.values() if c["master"] in sizes)
    core = placed.core()
    report.info("placed utilization",
                f"{100.0 * used / ((core[2] - core[0]) * (core[3] - core[1])):.1f}% at the {arguments.stage} stage")

    print(f"{report.passed} passed, {report.failed} failed, {report.skipped} skipped")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
