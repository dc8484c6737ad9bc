#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py: monitor keep-out and corridor in the abstract
# ----------------------------------------------------------------------
"""Holds the block's abstract LEF to the monitor keep-out and corridor of
the layout that it was written from. Over the keep-out no layer below M4
may be obstructed, and on M4 and above the obstructions must equal the
block's own wires and vias there. Over the corridor the same holds on the
corridor layers, and each of them must keep as many free tracks from the
keep-out to the north edge as the monitor has signals. Elsewhere every
routing layer must stay obstructed over the block's shapes. The layout
is read from its DEF by KLayout, so the script runs under a Python that
has the klayout module. With --negative, a copy of the abstract that
obstructs the whole keep-out and corridor on every layer is checked and
must fail."""

import argparse
import glob
import os
import re
import sys

import klayout.db as kdb

# ======================================================================
# Targets
# ======================================================================

LOWEST_OPEN_LAYER = "M4"
TOP_ROUTING_LAYER = "M9"
KEEPOUT_LAYER = "PLACEMENT_BLOCKAGE"
BLOCKAGE_SUFFIX = ".BLK"
MACROS = ("fakeram7_128x64", "fakeram_256x128")

# Layout shapes by the suffix that the DEF reader gives them: wires and
# vias, pins, and the obstructions of cells and macros. Routing
# blockages and labels are not shapes of the block.
SHAPE_SUFFIXES = ("", ".PIN", ".OBS")


# ======================================================================
# Readers
# ======================================================================

def technology_layers(path):
    """Layer names of a technology LEF, bottom up, with their types."""
    layers = []
    current = None
    definitions = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                definitions = True
            elif definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
            elif current and words[0] == "TYPE" and len(words) > 1:
                if not layers or layers[-1][0] != current:
                    layers.append((current, words[1]))
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
    if not layers:
        raise ValueError(f"{path} defines no layers")
    return layers


def routing_rules(path):
    """Direction, width and spacing of each routing layer of a technology
    LEF, in um. Only plain statements count, not those inside properties."""
    rules = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and current is None:
                current = words[1]
                rules[current] = {}
            elif current and words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            elif current and len(words) == 2 and words[0] in ("DIRECTION", "WIDTH", "SPACING", "TYPE"):
                key = words[0].lower()
                if key not in rules[current]:
                    rules[current][key] = words[1] if key in ("direction", "type") else float(words[1])
    return {name: rule for name, rule in rules.items() if rule.get("type") == "ROUTING"}


def read_config(path):
    """Plain 'set name value' lines of the flow settings."""
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
            if match:
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                settings[match.group(1)] = value
    return settings


def def_header(path):
    """Die area and track positions of a DEF, in um. Tracks are given by
    layer and axis as sorted lists."""
    units = None
    die = None
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS"):
                break
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = numbers[:2] + numbers[-2:]
            elif words[0] == "TRACKS" and len(words) >= 9:
                axis, start, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
                tracks.setdefault((layer, axis), set()).update(start + step * index for index in range(count))
    if units is None or die is None:
        raise ValueError(f"{path}: no units or die area ahead of the components")
    return ([value / units for value in die],
            {key: sorted(value / units for value in values) for key, values in tracks.items()})


def abstract_obstructions(path):
    """OBS rectangles of the one macro of an abstract, by layer, in um."""
    obstructions = {}
    macros = 0
    inside = False
    layer = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros += 1
            elif words[0] == "OBS":
                inside = True
            elif inside and words[0] == "END":
                inside = False
            elif inside and words[0] == "LAYER":
                layer = words[1]
                obstructions.setdefault(layer, [])
            elif inside and words[0] == "RECT" and layer and len(words) == 5:
                obstructions[layer].append(tuple(float(word) for word in words[1:]))
            elif inside:
                raise ValueError(f"{path}:{number}: unread obstruction statement: {line.strip()}")
    if macros != 1:
        raise ValueError(f"{path} holds {macros} macros, one expected")
    if not obstructions:
        raise ValueError(f"{path} has no obstructions")
    return obstructions


def layout_shapes(def_path, lef_paths):
    """Shapes of a DEF and its cells by layer, its placement blockages
    under KEEPOUT_LAYER, and its routing blockages by layer. The regions
    read from the layout, which is returned with them and must be kept
    while they are used."""
    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.produce_placement_blockages = True
    config.placement_blockage_layer = KEEPOUT_LAYER
    layout = kdb.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    shapes = {}
    blockages = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, dot, suffix = name.partition(".")
        if dot + suffix == BLOCKAGE_SUFFIX:
            blockages[base] = kdb.Region(top.begin_shapes_rec(index)).merged()
            continue
        if name != KEEPOUT_LAYER and dot + suffix not in SHAPE_SUFFIXES:
            continue
        key = name if name == KEEPOUT_LAYER else base
        region = kdb.Region(top.begin_shapes_rec(index))
        if key in shapes:
            shapes[key] += region
        else:
            shapes[key] = region
    return layout, shapes, blockages


def region_of(rectangles, dbu):
    region = kdb.Region()
    for x0, y0, x1, y1 in rectangles:
        region.insert(kdb.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu)))
    return region.merged()


# ======================================================================
# Checks
# ======================================================================

def describe(region, dbu):
    area = region.area() * dbu * dbu
    box = region.bbox()
    return (f"{region.count()} shapes, {area:.4f} um2 within "
            f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")


def find_corridor(settings, rules, tracks, blockages, keepout, die, dbu):
    """The corridor as a one-box region and its layers, from the DEF's
    routing blockages on the corridor layers, or None and the reason."""
    layers = settings.get("corridor_layers")
    signals = settings.get("corridor_signals")
    if not isinstance(layers, list) or not layers or signals is None:
        return None, [], "no corridor_layers and corridor_signals in the flow settings"
    not_vertical = [name for name in layers if rules.get(name, {}).get("direction") != "VERTICAL"]
    if not_vertical:
        return None, layers, f"corridor layers {not_vertical} are not vertical routing layers"
    boxes = [blockages.get(name, kdb.Region()) for name in layers]
    if any(region.count() != 1 or not region.is_box() for region in boxes):
        counts = ", ".join(f"{name} {region.count()}" for name, region in zip(layers, boxes))
        return None, layers, f"routing blockages on the corridor layers ({counts}), one box on each expected"
    box = boxes[0].bbox()
    if any(region.bbox() != box for region in boxes):
        return None, layers, "the corridor layers are blocked over different boxes"
    corridor = kdb.Region(box)

    keepout_box = keepout.bbox()
    pitch = max((positions[1] - positions[0] for key, positions in tracks.items()
                 if key[0] in layers and key[1] == "X" and len(positions) > 1), default=0.0)
    off_centre = abs((box.left + box.right) - (keepout_box.left + keepout_box.right)) / 2 * dbu
    wrong = []
    if box.bottom != keepout_box.top:
        wrong.append(f"starts at y {box.bottom * dbu:.3f}, the keep-out ends at {keepout_box.top * dbu:.3f}")
    if box.top != round(die[3] / dbu):
        wrong.append(f"ends at y {box.top * dbu:.3f}, the die at {die[3]:.3f}")
    if off_centre > pitch:
        wrong.append(f"centre {off_centre:.3f} um off the keep-out's")
    crossing = [name for name in rules if name not in layers and not (blockages.get(name, kdb.Region()) & corridor).is_empty()]
    if crossing:
        wrong.append(f"also blocked on {crossing}")
    if wrong:
        return None, layers, "corridor " + ", ".join(wrong)
    return corridor, layers, (f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, "
                              f"{box.top * dbu:.3f}) um on {', '.join(layers)}, {box.width() * dbu:.3f} um wide, "
                              f"from the keep-out to the north edge, centred {off_centre:.3f} um off the keep-out's")


def free_tracks(name, rules, tracks, obstructed, corridor, dbu):
    """Tracks of a layer inside the corridor, and those on which a wire of
    the layer's width keeps its spacing to every obstruction from the
    keep-out to the north edge."""
    box = corridor.bbox()
    clearance = round((rules[name]["width"] / 2 + rules[name]["spacing"]) / dbu)
    inside = [round(x / dbu) for x in tracks.get((name, "X"), [])]
    inside = [x for x in inside if box.left <= x <= box.right]
    free = [x for x in inside
            if (obstructed & kdb.Region(kdb.Box(x - clearance, box.bottom, x + clearance, box.top))).is_empty()]
    return len(inside), len(free)


def check(lef_path, def_path, lef_paths, settings):
    """Results as (name, passed, detail), and a summary by layer."""
    layers = technology_layers(lef_paths[0])
    names = [name for name, _ in layers]
    rules = routing_rules(lef_paths[0])
    obstructions = abstract_obstructions(lef_path)
    layout, shapes, blockages = layout_shapes(def_path, lef_paths)
    die, tracks = def_header(def_path)
    dbu = layout.dbu

    keepout = shapes.get(KEEPOUT_LAYER, kdb.Region()).merged()
    if keepout.count() != 1 or not keepout.is_box():
        return [("keep-out", False, f"{keepout.count()} placement blockages in {def_path}, one box expected")], []
    box = keepout.bbox()
    results = [("keep-out", True, f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                                  f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um in {def_path}")]

    corridor, corridor_layers, detail = find_corridor(settings, rules, tracks, blockages, keepout, die, dbu)
    results.append(("corridor", corridor is not None, detail))
    if corridor is None:
        corridor = kdb.Region()

    unknown = sorted(set(obstructions) - set(names))
    if unknown:
        results.append(("layers", False, f"obstructions on layers the technology lacks: {unknown}"))
        return results, []

    lowest_open = names.index(LOWEST_OPEN_LAYER)
    top_routing = names.index(TOP_ROUTING_LAYER)
    blocked_below = []
    extra = []
    missing = []
    uncovered = []
    corridor_extra = []
    corridor_missing = []
    corridor_tracks = []
    summary = []
    for index, (name, kind) in enumerate(layers):
        obstructed = region_of(obstructions.get(name, []), dbu)
        block = shapes.get(name, kdb.Region())
        opening = keepout + corridor if name in corridor_layers else keepout
        if name in corridor_layers and not corridor.is_empty():
            excess = (obstructed & corridor) - block
            if not excess.is_empty():
                corridor_extra.append(f"{name}: {describe(excess, dbu)}")
            bare = (block & corridor) - obstructed
            if not bare.is_empty():
                corridor_missing.append(f"{name}: {describe(bare, dbu)}")
            corridor_tracks.append((name, *free_tracks(name, rules, tracks, obstructed, corridor, dbu)))
        block_over_keepout = block & keepout
        over_keepout = obstructed & keepout
        if not over_keepout.is_empty():
            summary.append((name, over_keepout.count(), over_keepout.area() * dbu * dbu))
        if index < lowest_open:
            if not over_keepout.is_empty():
                blocked_below.append(f"{name}: {describe(over_keepout, dbu)}")
            continue
        excess = over_keepout - block_over_keepout
        if not excess.is_empty():
            extra.append(f"{name}: {describe(excess, dbu)}")
        bare = block_over_keepout - obstructed
        if not bare.is_empty():
            missing.append(f"{name}: {describe(bare, dbu)}")
        if kind == "ROUTING" and index <= top_routing and not block.is_empty():
            outside = (kdb.Region(block.bbox()) - opening) - obstructed
            if not outside.is_empty():
                uncovered.append(f"{name}: {describe(outside, dbu)}")

    results.append(("keep-out below M4", not blocked_below,
                    "; ".join(blocked_below) if blocked_below else
                    f"no obstruction over the keep-out on the {lowest_open} layers below {LOWEST_OPEN_LAYER}"))
    results.append(("keep-out on M4 and above", not extra,
                    "; ".join(extra) if extra else
                    "obstructed only where the block has wires or vias"))
    results.append(("block shapes over the keep-out", not missing,
                    "; ".join(missing) if missing else
                    "every wire and via of the block over the keep-out is obstructed"))

    if corridor.is_empty():
        for name in ("corridor obstructions", "block shapes in the corridor", "corridor path"):
            results.append((name, False, "no corridor to check"))
    else:
        signals = int(settings["corridor_signals"])
        results.append(("corridor obstructions", not corridor_extra,
                        "; ".join(corridor_extra) if corridor_extra else
                        f"obstructed on {', '.join(corridor_layers)} only where the block has wires or vias"))
        results.append(("block shapes in the corridor", not corridor_missing,
                        "; ".join(corridor_missing) if corridor_missing else
                        "every wire and via of the block in the corridor is obstructed"))
        short = [name for name, _, free in corridor_tracks if free < signals]
        results.append(("corridor path", not short,
                        "free tracks from the keep-out to the north edge: " +
                        ", ".join(f"{name} {free} of {total}" for name, total, free in corridor_tracks) +
                        f" ({signals} needed on each)"))

    results.append(("rest of the block", not uncovered,
                    "; ".join(uncovered) if uncovered else
                    f"M1 to {TOP_ROUTING_LAYER} obstructed over the block's shapes outside the keep-out "
                    f"and, on {', '.join(corridor_layers)}, the corridor"))
    return results, summary


# ======================================================================
# Negative case
# ======================================================================

def write_bad_copy(lef_path, def_path, lef_paths, settings, bad_path):
    """Copy of an abstract whose every obstructed layer covers the whole
    keep-out and corridor, as the bloated abstract did."""
    layout, shapes, blockages = layout_shapes(def_path, lef_paths)
    dbu = layout.dbu
    boxes = [shapes[KEEPOUT_LAYER].bbox()]
    boxes += [blockages[name].bbox() for name in settings.get("corridor_layers", [])[:1] if name in blockages]
    rects = "".join(f"     RECT  {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
                    f"{box.right * dbu:.3f} {box.top * dbu:.3f} ;\n" for box in boxes)
    inside = False
    layers = 0
    with open(lef_path) as source, open(bad_path, "w") as out:
        for line in source:
            words = line.split()
            if words and words[0] == "OBS":
                inside = True
            elif inside and words and words[0] == "END":
                inside = False
            out.write(line)
            if inside and words and words[0] == "LAYER":
                out.write(rects)
                layers += 1
    return layers


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the abstract was written from")
    parser.add_argument("--config", default="flow/config.tcl", help="flow settings with the corridor's")
    parser.add_argument("--out", default="build/abstract")
    parser.add_argument("--negative", action="store_true",
                        help="check a copy that obstructs the whole keep-out and corridor, which must fail")
    arguments = parser.parse_args()
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lef_paths = [os.path.join(kit, "asap7_tech_1x_201209.lef")]
    lef_paths += sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lef_paths += [os.path.join(kit, f"{macro}.lef") for macro in MACROS]
    missing = [path for path in lef_paths if not os.path.exists(path)]
    if missing or len(lef_paths) < 3 + len(MACROS):
        print(f"FAIL read: kit LEFs missing or not found under {kit}: {missing}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    try:
        settings = read_config(arguments.config)
    except OSError as error:
        print(f"FAIL read: {error}")
        return 1

    path = arguments.lef
    if arguments.negative:
        stem = os.path.splitext(os.path.basename(arguments.lef))[0]
        path = os.path.join(arguments.out, f"{stem}_bad.lef")
        layers = write_bad_copy(arguments.lef, arguments.def_path, lef_paths, settings, path)
        print(f"bad copy {path}: the whole keep-out and corridor obstructed on {layers} layers")

    try:
        results, summary = check(path, arguments.def_path, lef_paths, settings)
    except (OSError, ValueError, RuntimeError) as error:
        results, summary = [("read", False, str(error))], []

    for name, count, area in summary:
        print(f"INFO over the keep-out {name}: {count} obstructions, {area:.4f} um2")
    failed = 0
    for name, passed, detail in results:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print(f"{len(results) - failed} passed, {failed} failed")

    if arguments.negative:
        verdicts = {name: passed for name, passed, _ in results}
        expected = ("keep-out below M4", "keep-out on M4 and above", "corridor obstructions", "corridor path")
        caught = all(verdicts.get(name) is False for name in expected)
        print(f"negative case: {'caught' if caught else 'NOT caught'} "
              f"(the keep-out must fail both below M4 and on M4 and above, "
              f"and the corridor both on its obstructions and on its path)")
        return 0 if caught else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
