#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_abstract.py: monitor keep-out in the block's abstract
# ----------------------------------------------------------------------
"""Holds the block's abstract LEF to the monitor keep-out of the layout
that it was written from. Over the keep-out no layer below M4 may be
obstructed, and on M4 and above the obstructions must equal the block's
own wires and vias there. Elsewhere every routing layer must stay
obstructed over the block's shapes. The layout is read from its DEF by
KLayout, so the script runs under a Python that has the klayout module.
With --negative, a copy of the abstract that obstructs the whole
keep-out on every layer is checked and must fail."""

import argparse
import glob
import os
import sys

import klayout.db as kdb

# ======================================================================
# Targets
# ======================================================================

LOWEST_OPEN_LAYER = "M4"
TOP_ROUTING_LAYER = "M9"
KEEPOUT_LAYER = "PLACEMENT_BLOCKAGE"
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
    """Shapes of a DEF and its cells by layer, and its placement blockages
    under KEEPOUT_LAYER. The regions read from the layout, which is
    returned with them and must be kept while they are used."""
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
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        base, dot, suffix = name.partition(".")
        if name != KEEPOUT_LAYER and dot + suffix not in SHAPE_SUFFIXES:
            continue
        key = name if name == KEEPOUT_LAYER else base
        region = kdb.Region(top.begin_shapes_rec(index))
        if key in shapes:
            shapes[key] += region
        else:
            shapes[key] = region
    return layout, shapes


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


def check(lef_path, def_path, lef_paths):
    """Results as (name, passed, detail), and a summary by layer."""
    layers = technology_layers(lef_paths[0])
    names = [name for name, _ in layers]
    obstructions = abstract_obstructions(lef_path)
    layout, shapes = layout_shapes(def_path, lef_paths)
    dbu = layout.dbu

    keepout = shapes.get(KEEPOUT_LAYER, kdb.Region()).merged()
    if keepout.count() != 1 or not keepout.is_box():
        return [("keep-out", False, f"{keepout.count()} placement blockages in {def_path}, one box expected")], []
    box = keepout.bbox()
    results = [("keep-out", True, f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                                  f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um in {def_path}")]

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
    summary = []
    for index, (name, kind) in enumerate(layers):
        obstructed = region_of(obstructions.get(name, []), dbu)
        block = shapes.get(name, kdb.Region())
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
            outside = (kdb.Region(block.bbox()) - keepout) - obstructed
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
    results.append(("rest of the block", not uncovered,
                    "; ".join(uncovered) if uncovered else
                    f"M1 to {TOP_ROUTING_LAYER} obstructed over the block's shapes outside the keep-out"))
    return results, summary


# ======================================================================
# Negative case
# ======================================================================

def write_bad_copy(lef_path, def_path, lef_paths, bad_path):
    """Copy of an abstract whose every obstructed layer covers the whole
    keep-out, as the bloated abstract did."""
    layout, shapes = layout_shapes(def_path, lef_paths)
    dbu = layout.dbu
    box = shapes[KEEPOUT_LAYER].bbox()
    rect = (f"     RECT  {box.left * dbu:.3f} {box.bottom * dbu:.3f} "
            f"{box.right * dbu:.3f} {box.top * dbu:.3f} ;\n")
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
                out.write(rect)
                layers += 1
    return layers


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF that the abstract was written from")
    parser.add_argument("--out", default="build/abstract")
    parser.add_argument("--negative", action="store_true",
                        help="check a copy that obstructs the whole keep-out, which must fail")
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

    path = arguments.lef
    if arguments.negative:
        stem = os.path.splitext(os.path.basename(arguments.lef))[0]
        path = os.path.join(arguments.out, f"{stem}_bad.lef")
        layers = write_bad_copy(arguments.lef, arguments.def_path, lef_paths, path)
        print(f"bad copy {path}: the whole keep-out obstructed on {layers} layers")

    try:
        results, summary = check(path, arguments.def_path, lef_paths)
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
        caught = verdicts.get("keep-out below M4") is False and verdicts.get("keep-out on M4 and above") is False
        print(f"negative case: {'caught' if caught else 'NOT caught'} "
              f"(the keep-out must fail both below M4 and on M4 and above)")
        return 0 if caught else 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
