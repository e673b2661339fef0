# =============================================================================
# mask_changes.py    GDS layers changed by a metal patch
# =============================================================================

import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import pya

top_name = os.environ.get("TOP", "dlf_top")

failures = []


def say(text):
    print(text)


def stop(reason):
    failures.append(reason)
    finish()


def finish():
    verdict = f"MASK CHANGES FAIL ({'; '.join(failures)})" if failures else "MASK CHANGES PASS"
    say(verdict)
    write_report()
    sys.exit(1 if failures else 0)


# =============================================================================
# Kit layers
# =============================================================================

# Names come from the kit's layer properties, in which every entry is named
# "layer.purpose - number/datatype". The stack from mcon to met4 comes from
# the connectivity of the platform's technology file.
def read_layer_names(path):
    names = {}
    root  = ElementTree.parse(path).getroot()
    for element in root.iter("name"):
        found = re.fullmatch(r"\s*(\S+)\s+-\s+(\d+)/(\d+)\s*", element.text or "")
        if found:
            names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))
    return names


def read_stack(path):
    root  = ElementTree.parse(path).getroot()
    steps = [element.text.split(",") for element in root.iter("connection")]
    upper = {step[0]: step for step in steps if len(step) == 3}
    lower = set(step[2] for step in upper.values())
    start = [name for name in upper if name not in lower]
    if len(start) != 1:
        return []
    stack = [start[0]]
    while stack[-1] in upper:
        stack += upper[stack[-1]][1:]
    return stack


def base_name(name):
    return name.split(".")[0]


def frozen_entries(names, stack):
    requested = os.environ.get("FROZEN_LAYERS", "").replace(",", " ").split()
    if requested:
        return requested

    # A metal ECO may change the cuts and metals from mcon up to met4, the top
    # signal layer. Every other layer of the kit is frozen, which takes in the
    # base layers below mcon and the power layers via4 and met5.
    if "mcon" not in stack or "met4" not in stack:
        stop(f"no mcon to met4 stack in the technology's connectivity ({' '.join(stack) or 'none'})")
    changeable = set(stack[stack.index("mcon"):stack.index("met4") + 1])
    return sorted(set(base_name(name) for name in names.values()) - changeable, key=str.lower)


def entry_layers(entry, names):
    found = re.fullmatch(r"(\d+)/(\d+)", entry)
    if found:
        return {(int(found.group(1)), int(found.group(2)))}
    return {key for key, name in names.items() if entry in (name, base_name(name))}


# =============================================================================
# Layouts
# =============================================================================

def read_layout(path, release):
    if not path or not os.path.isfile(path):
        stop(f"no {release} GDS at {path or '(BASE_GDS or PATCHED_GDS unset)'}")
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{release} GDS {path} is unreadable: {str(error).splitlines()[0]}")
    if layout.cell(top_name) is None:
        stop(f"{release} GDS {path} has no top cell {top_name}")
    return layout


def layer_map(layout):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype): index
            for index in layout.layer_indexes()}


# Placements of every cell under the top, multiplied down the hierarchy
def placements(layout):
    count = {layout.cell(top_name).cell_index(): 1}
    for index in layout.each_cell_top_down():
        times = count.get(index, 0)
        if times == 0:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            count[child] = count.get(child, 0) + times * instance.size()
    return count


def flat_shapes(layout, layers):
    count  = placements(layout)
    totals = {}
    for key, index in layers.items():
        totals[key] = sum(times * layout.cell(cell).shapes(index).size() for cell, times in count.items())
    return totals


# =============================================================================
# Report
# =============================================================================

columns       = ("layer", "gds", "shapes base", "shapes patched", "changed", "state")
rows          = []
verdict_lines = []


def write_report():
    path = os.environ.get("MASK_REPORT")
    if not path:
        return
    widths = [max([len(columns[i])] + [len(row[i]) for row in rows]) for i in range(len(columns))]
    rule   = "  ".join("=" * width for width in widths)
    with open(path, "w") as handle:
        handle.write("Mask changes\n============\n\n")
        handle.write(f"The patched GDS ({os.environ.get('PATCHED_GDS')}) is compared with "
                     f"the base GDS ({os.environ.get('BASE_GDS')}) under {top_name}. "
                     f"This file is written by flow/mask_changes.py.\n\n")
        if rows:
            handle.write(rule + "\n")
            handle.write("  ".join(columns[i].ljust(widths[i]) for i in range(len(columns))).rstrip() + "\n")
            handle.write(rule + "\n")
            for row in rows:
                handle.write("  ".join(row[i].ljust(widths[i]) for i in range(len(columns))).rstrip() + "\n")
            handle.write(rule + "\n\n")
        handle.write("The frozen layers are judged as follows.\n\n")
        for line in verdict_lines:
            handle.write(f"| {line}\n")
        verdict = f"MASK CHANGES FAIL ({'; '.join(failures)})" if failures else "MASK CHANGES PASS"
        handle.write(f"| {verdict}\n")


def describe(layer, dbu):
    parts = []
    if layer["windows"]:
        parts.append(f"{layer['area'] * dbu * dbu:.3f} um2")
    if layer["removed"] or layer["placed"]:
        parts.append(f"instances {layer['removed']} removed, {layer['placed']} placed")
    if layer["top_shapes"]:
        parts.append(f"{layer['top_shapes']} top shapes")
    if layer["cells"]:
        shapes = sum(layer["cells"].values())
        parts.append(f"{shapes} shapes in {len(layer['cells'])} cells")
    return ", ".join(parts) or "none"


try:
    names = read_layer_names(os.environ.get("LAYER_PROPERTIES",
                                            os.path.join(os.environ.get("PDK_ROOT", ""), "sky130A/libs.tech/klayout/tech/sky130A.lyp")))
    stack = read_stack(os.environ.get("LAYER_TECH",
                                      os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/sky130hd/sky130hd.lyt")))
    if not names:
        stop("the kit's layer properties name no layers")

    base    = read_layout(os.environ.get("BASE_GDS"), "base")
    patched = read_layout(os.environ.get("PATCHED_GDS"), "patched")
    if abs(base.dbu - patched.dbu) > 1e-12:
        stop(f"database units differ ({base.dbu} and {patched.dbu})")
    dbu = base.dbu

    base_layers    = layer_map(base)
    patched_layers = layer_map(patched)
    keys           = sorted(set(base_layers) | set(patched_layers))

    # =========================================================================
    # Hierarchical comparison
    # =========================================================================

    # Cells are matched by name. Every difference is booked on its GDS layer,
    # and those of the top cell also leave a window in which the flattened
    # layer is compared by XOR.
    changes = {key: {"windows": [], "area": 0, "removed": 0, "placed": 0, "top_shapes": 0, "cells": {}} for key in keys}
    errors  = []
    diff    = pya.LayoutDiff()

    def book_cell(key, name):
        changes[key]["cells"][name] = changes[key]["cells"].get(name, 0) + 1

    # An exception in an event handler is only a warning to the comparison,
    # so every handler keeps its own and the run fails on it. The shapes
    # handed to a handler are released after it returns and are copied.
    def shape_change(shape):
        try:
            info = diff.layer_info_a() if diff.layer_index_a() >= 0 else diff.layer_info_b()
            key  = (info.layer, info.datatype)
            cell = diff.cell_a() or diff.cell_b()
            if isinstance(shape, pya.Text):
                box = pya.Box(shape.x - 1, shape.y - 1, shape.x + 1, shape.y + 1)
            elif isinstance(shape, pya.Box):
                box = shape.dup()
            else:
                box = shape.bbox()
            if cell.name == top_name:
                changes[key]["top_shapes"] += 1
                changes[key]["windows"].append(box)
            else:
                book_cell(key, cell.name)
        except Exception as error:
            errors.append(f"{type(error).__name__}: {error}")

    def instance_change(array, layout, layers, count):
        try:
            parent = diff.cell_a() or diff.cell_b()
            for key, index in layers.items():
                box = array.bbox_per_layer(layout, index)
                if box.empty():
                    continue
                if parent.name == top_name:
                    changes[key][count] += 1
                    changes[key]["windows"].append(box)
                else:
                    book_cell(key, parent.name)
        except Exception as error:
            errors.append(f"{type(error).__name__}: {error}")

    def single_cell(cell, layers):
        try:
            for key, index in layers.items():
                if not cell.bbox_per_layer(index).empty():
                    book_cell(key, cell.name)
        except Exception as error:
            errors.append(f"{type(error).__name__}: {error}")

    diff.on_polygon_in_a_only  = lambda shape, prop: shape_change(shape)
    diff.on_polygon_in_b_only  = lambda shape, prop: shape_change(shape)
    diff.on_box_in_a_only      = lambda shape, prop: shape_change(shape)
    diff.on_box_in_b_only      = lambda shape, prop: shape_change(shape)
    diff.on_path_in_a_only     = lambda shape, prop: shape_change(shape)
    diff.on_path_in_b_only     = lambda shape, prop: shape_change(shape)
    diff.on_edge_in_a_only     = lambda shape, prop: shape_change(shape)
    diff.on_edge_in_b_only     = lambda shape, prop: shape_change(shape)
    diff.on_text_in_a_only     = lambda shape, prop: shape_change(shape)
    diff.on_text_in_b_only     = lambda shape, prop: shape_change(shape)
    diff.on_instance_in_a_only = lambda array, prop: instance_change(array, base, base_layers, "removed")
    diff.on_instance_in_b_only = lambda array, prop: instance_change(array, patched, patched_layers, "placed")
    diff.on_cell_in_a_only     = lambda cell: single_cell(cell, base_layers)
    diff.on_cell_in_b_only     = lambda cell: single_cell(cell, patched_layers)

    # The silent mode raises no events at all, and without the verbose mode the
    # comparison stops at the first difference, so the verbose mode is set.
    # Properties carry no mask data and are left out. Missing layers are
    # reported shape by shape to book them like any other change.
    identical = diff.compare(base, patched, pya.LayoutDiff.Verbose | pya.LayoutDiff.NoProperties
                             | pya.LayoutDiff.DontSummarizeMissingLayers | pya.LayoutDiff.NoLayerNames)
    booked    = any(change["windows"] or change["cells"] for change in changes.values())
    if errors:
        stop(f"the comparison failed ({errors[0]})")
    if not identical and not booked:
        failures.append("the layouts differ in a way that no layer accounts for")

    # =========================================================================
    # XOR in the windows of top-level changes
    # =========================================================================

    for key in keys:
        change = changes[key]
        if not change["windows"]:
            continue
        windows = pya.Region(change["windows"])
        windows.merge()
        flat = []
        for layout, layers in ((base, base_layers), (patched, patched_layers)):
            region = pya.Region()
            if key in layers:
                search = pya.RecursiveShapeIterator(layout, layout.cell(top_name), layers[key], windows, True)
                region = pya.Region(search) & windows
            flat.append(region)
        change["area"] = (flat[0] ^ flat[1]).area()

    # =========================================================================
    # Layer table
    # =========================================================================

    base_shapes    = flat_shapes(base, base_layers)
    patched_shapes = flat_shapes(patched, patched_layers)

    # A layer has changed where a library cell differs or the flattened layer
    # differs by area. Via cells of new wires whose pads land inside the
    # shapes already drawn there leave that layer's mask as it was.
    state_of = {}
    for key in keys:
        change  = changes[key]
        changed = bool(change["cells"]) or change["area"] > 0
        state_of[key] = "CHANGED" if changed else "unchanged"
        rows.append((names.get(key, "(unnamed)"), f"{key[0]}/{key[1]}",
                     str(base_shapes.get(key, 0)), str(patched_shapes.get(key, 0)),
                     describe(change, dbu), state_of[key]))

    widths = [max([len(columns[i])] + [len(row[i]) for row in rows]) for i in range(len(columns))]
    align  = ["<", "<", ">", ">", "<", "<"]
    for row in [columns] + rows:
        say("  ".join(f"{row[i]:{align[i]}{widths[i]}}" for i in range(len(columns))).rstrip())
    say("")

    # =========================================================================
    # Verdicts
    # =========================================================================

    def verdict(line):
        say(line)
        verdict_lines.append(line)

    for key in keys:
        if key not in names:
            verdict(f"FAIL  unnamed  {key[0]}/{key[1]} is no layer of the kit's layer properties")
            failures.append(f"unnamed layer {key[0]}/{key[1]}")

    entries = frozen_entries(names, stack)
    width   = max(len(entry) for entry in entries)
    empty   = 0
    frozen_changed = []
    for entry in entries:
        covered = entry_layers(entry, names)
        if not covered:
            verdict(f"FAIL  {entry:<{width}}  names no layer of the kit")
            failures.append(f"unknown frozen layer {entry}")
            continue
        present = sorted(key for key in covered if key in changes)
        if not present:
            empty += 1
            continue
        changed = [key for key in present if state_of[key] == "CHANGED"]
        listed  = " ".join(f"{key[0]}/{key[1]}" for key in present)
        if changed:
            verdict(f"FAIL  {entry:<{width}}  {listed}, changed on {' '.join(f'{key[0]}/{key[1]}' for key in changed)}")
            frozen_changed.append(entry)
        else:
            verdict(f"PASS  {entry:<{width}}  {listed}")
    if empty:
        verdict(f"PASS  {empty} more frozen layers hold nothing in either layout")
    if frozen_changed:
        failures.append(f"frozen layers changed: {' '.join(frozen_changed)}")

    finish()

except Exception as error:
    failures.append(f"error: {type(error).__name__}: {error}")
    finish()
