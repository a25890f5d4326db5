import collections
import fnmatch
import re
import sys

import pya

# inputs come as klayout -rd definitions; equal_layers takes names such as M6 or V5, and base for
# every layer below M1, which must then match over the whole die
new_file = globals()["new"]
reference_file = globals().get("reference", "")
layer_files = globals().get("layer_names", "").split()
may_differ = globals().get("may_differ", "").split()
equal_layers = globals().get("equal_layers", "").split()
empty_patterns = globals().get("empty", "").split()
report_file = globals().get("report", "")

lines = []


def say(text):
    lines.append(text)
    print(text)


def finish(status):
    say("compare_gds: %s" % ("PASS" if status == 0 else "FAIL"))
    if report_file:
        with open(report_file, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    sys.exit(status)


def listed(names, most=6):
    names = sorted(names)
    if len(names) > most:
        return "%s and %d more" % (", ".join(names[:most]), len(names) - most)
    return ", ".join(names) or "none"


def matches(name, patterns):
    return any(fnmatch.fnmatch(name, pattern) for pattern in patterns)


# layer names from the kit's layer properties ("19 / 0 M1 drawing") and technology ('M1 : 19/0')
names = {}
for path in layer_files:
    with open(path) as handle:
        text = handle.read()
    for found in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", text):
        names[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    for found in re.finditer(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", text):
        names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))


def layer_label(key):
    return "%s (%d/%d)" % (names.get(key, "unnamed"), key[0], key[1])


def layer_group(key):
    """The layer's name without its purpose (M4, V5), or 'base' for the rest."""
    word = re.split(r"[ .]", names.get(key, ""))[0]
    if re.fullmatch(r"[MV][1-9]", word):
        return word
    return "base"


layouts = {}
for role, path in (("new", new_file), ("reference", reference_file)):
    if not path:
        layouts[role] = layouts["new"]
        continue
    layout = pya.Layout()
    try:
        layout.read(path)
    except Exception as error:  # an unreadable file fails the comparison
        say("compare_gds: %s file %s can't be read: %s" % (role, path, error))
        finish(1)
    layouts[role] = layout
new_layout, reference_layout = layouts["new"], layouts["reference"]
say("new:       %s" % new_file)
say("reference: %s" % (reference_file or "none, the empty cells alone are checked"))


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in ((index, layout.get_info(index)) for index in layout.layer_indexes())}


new_layers, reference_layers = layer_map(new_layout), layer_map(reference_layout)
all_layers = sorted(set(new_layers) | set(reference_layers))


def shapes_of(layout, layers, cell, key):
    if key not in layers:
        return pya.Region(), []
    shapes = cell.shapes(layers[key])
    texts = sorted("%s@%s" % (shape.text_string, shape.text_trans) for shape in shapes.each()
                   if shape.is_text())
    return pya.Region(shapes), texts


def instances_of(cell):
    found = collections.Counter()
    for instance in cell.each_inst():
        array = ""
        if instance.is_regular_array():
            array = " %dx%d %s %s" % (instance.na, instance.nb, instance.a, instance.b)
        found["%s %s%s" % (instance.cell.name, instance.trans, array)] += 1
    return found


def layers_below(layout, layers, cell):
    """Layers that hold shapes anywhere in the cell's tree."""
    return {key for key, index in layers.items() if not cell.bbox_per_layer(index).empty()}


def compare():
    status = 0
    new_tops = [cell.name for cell in new_layout.top_cells()]
    reference_tops = [cell.name for cell in reference_layout.top_cells()]
    say("top cells: new %s, reference %s" % (", ".join(new_tops), ", ".join(reference_tops)))
    if new_tops != reference_tops:
        say("differs: the top cells")
        status = 1

    new_cells = {cell.name: cell for cell in new_layout.each_cell()}
    reference_cells = {cell.name: cell for cell in reference_layout.each_cell()}
    say("cells: new %d, reference %d" % (len(new_cells), len(reference_cells)))

    # the flattened layers that a difference reaches, with the cells that carry it
    reached = collections.defaultdict(set)
    differing = []
    for name in sorted(set(new_cells) | set(reference_cells)):
        notes = []
        new_cell, reference_cell = new_cells.get(name), reference_cells.get(name)
        if new_cell is None or reference_cell is None:
            present = new_cell or reference_cell
            layout = new_layout if new_cell else reference_layout
            layers = new_layers if new_cell else reference_layers
            notes.append("only in the %s file" % ("new" if new_cell else "reference"))
            for key in layers_below(layout, layers, present):
                reached[key].add(name)
        else:
            for key in all_layers:
                new_region, new_texts = shapes_of(new_layout, new_layers, new_cell, key)
                reference_region, reference_texts = shapes_of(reference_layout, reference_layers,
                                                              reference_cell, key)
                if not (new_region ^ reference_region).is_empty() or new_texts != reference_texts:
                    notes.append("%s: %d shapes and %d labels, against %d and %d" % (
                        layer_label(key), new_region.count(), len(new_texts), reference_region.count(),
                        len(reference_texts)))
                    reached[key].add(name)
            new_instances, reference_instances = instances_of(new_cell), instances_of(reference_cell)
            if new_instances != reference_instances:
                added = new_instances - reference_instances
                removed = reference_instances - new_instances
                notes.append("instances: %d only in the new file, %d only in the reference, of %s" % (
                    sum(added.values()), sum(removed.values()),
                    ", ".join(sorted({entry.split()[0] for entry in added + removed}))))
                for text, layout, layers in ((added, new_layout, new_layers),
                                             (removed, reference_layout, reference_layers)):
                    for child in {entry.split()[0] for entry in text}:
                        for key in layers_below(layout, layers, layout.cell(child)):
                            reached[key].add(name)
        if notes:
            differing.append(name)
            allowed = matches(name, may_differ)
            say("cell %s differs%s:" % (name, " (may differ)" if allowed else ""))
            for note in notes:
                say("  " + note)
            if not allowed:
                status = 1
    say("cells that differ: %d (%s)" % (len(differing), listed(differing)))

    groups = collections.defaultdict(list)
    for key in sorted(reached):
        groups[layer_group(key)].append(key)
    parts = []
    for group, keys in sorted(groups.items()):
        parts.append("%s in %s" % (group, listed({cell for key in keys for cell in reached[key]})))
    say("layers that differ once flattened: %s" % ("; ".join(parts) or "none"))
    return status, groups


new_cells = {cell.name: cell for cell in new_layout.each_cell()}
if reference_file:
    status, groups = compare()
else:
    status, groups = 0, {}
for group in equal_layers:
    if not reference_file:
        say("equal layer %s: no reference to compare with" % group)
        status = 1
    elif group in groups:
        say("equal layer %s differs" % group)
        status = 1
    else:
        say("equal layer %s: equal" % group)

for pattern in empty_patterns:
    found = [name for name in new_cells if fnmatch.fnmatch(name, pattern)]
    if not found:
        say("empty cells %s: none in the new file" % pattern)
        status = 1
    for name in sorted(found):
        cell = new_cells[name]
        placed = cell.parent_cells() > 0
        if cell.is_empty() and placed:
            say("empty cell %s: placed and empty" % name)
        else:
            say("empty cell %s: %s" % (name, "not placed" if not placed else "holds shapes or instances"))
            status = 1
finish(status)
