# Assembled GDS against the GDS of each part that it merges

import sys

import pya


def load(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def content(layout, cell):
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        texts = {str(shape) for shape in cell.shapes(index).each()}
        if texts:
            shapes[(info.layer, info.datatype)] = texts
    instances = set()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.da), str(instance.db)) if instance.is_regular_array() else ()
        instances.add((instance.cell.name, str(instance.dcplx_trans), array))
    return shapes, instances


def own_shapes(layout, cell):
    return sum(cell.shapes(index).size() for index in layout.layer_indexes())


def all_shapes(layout, cell, known):
    if cell.cell_index() not in known:
        total = own_shapes(layout, cell)
        for instance in cell.each_inst():
            total += instance.size() * all_shapes(layout, instance.cell, known)
        known[cell.cell_index()] = total
    return known[cell.cell_index()]


# chip, top, parts, placements and report come from KLayout's -rd options
lines = []
faults = []

chip_layout = load(chip)
tops = [cell.name for cell in chip_layout.top_cells()]
lines.append(f"chip {chip}: {chip_layout.cells()} cells, top cells {' '.join(tops)}")
if tops != [top]:
    faults.append(f"the top cell is not {top} alone")
top_cell = chip_layout.cell(top) if chip_layout.has_cell(top) else None

# Placements in the top cell
for entry in placements.split():
    name, expected = entry.rsplit(":", 1)
    found = 0
    if top_cell is not None:
        found = sum(instance.size() for instance in top_cell.each_inst() if instance.cell.name == name)
    lines.append(f"{name}: {found} placed in {top}, {expected} expected")
    if found != int(expected):
        faults.append(f"{name} is placed {found} times in {top}, not {expected}")

# Every cell of every part, with the same geometry
empty_in_parts = set()
doubled = set()
known = {}
for path in parts.split():
    part_layout = load(path)
    matched = 0
    for part_cell in part_layout.each_cell():
        part_shapes, part_instances = content(part_layout, part_cell)
        if not part_shapes and not part_instances:
            empty_in_parts.add(part_cell.name)
        if not chip_layout.has_cell(part_cell.name):
            faults.append(f"{part_cell.name} of {path} is missing")
            continue
        chip_cell = chip_layout.cell(part_cell.name)
        chip_shapes, chip_instances = content(chip_layout, chip_cell)
        differ = [layer for layer in sorted(set(part_shapes) | set(chip_shapes))
                  if part_shapes.get(layer, set()) != chip_shapes.get(layer, set())]
        if differ or part_instances != chip_instances:
            faults.append(f"{part_cell.name} differs from {path}: layers "
                          f"{' '.join(f'{layer}/{datatype}' for layer, datatype in differ) or 'none'}, "
                          f"{len(chip_instances - part_instances)} instances more and "
                          f"{len(part_instances - chip_instances)} fewer")
            continue
        matched += 1
        count = own_shapes(part_layout, part_cell)
        if count and own_shapes(chip_layout, chip_cell) == 2 * count:
            doubled.add(part_cell.name)
    lines.append(f"part {path}: {matched} of {part_layout.cells()} cells have the same shapes and instances")
    for part_top in part_layout.top_cells():
        if chip_layout.has_cell(part_top.name):
            chip_cell = chip_layout.cell(part_top.name)
            lines.append(f"  {part_top.name}: {own_shapes(chip_layout, chip_cell)} shapes of its own in the chip, "
                         f"{own_shapes(part_layout, part_top)} in the part, "
                         f"{all_shapes(chip_layout, chip_cell, known)} in its whole tree")

# No cell without geometry, other than those that come empty in a part
for cell in chip_layout.each_cell():
    if own_shapes(chip_layout, cell) == 0 and cell.child_instances() == 0:
        if cell.name in empty_in_parts:
            lines.append(f"{cell.name}: empty, as in its part")
        else:
            faults.append(f"{cell.name} has no geometry")

# The flow merges the standard cells and the SRAM from the kit's GDS and
# again from the lane's, so such a cell holds each of its shapes twice.
repeated = 0
for cell in chip_layout.each_cell():
    shapes, _ = content(chip_layout, cell)
    repeated += own_shapes(chip_layout, cell) - sum(len(texts) for texts in shapes.values())
lines.append(f"cells of the parts with every shape twice: {len(doubled)}; "
             f"shapes that repeat one in the same cell: {repeated}")

lines += [f"FAULT {fault}" for fault in faults]
lines.append("check_gds: " + ("FAIL" if faults else "pass"))
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if faults else 0)
