import argparse
import os
import re
import shutil
import sys

import klayout.db as kdb


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def cell_content(layout, cell):
    shapes = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        found = [shape.to_s() for shape in cell.shapes(layer).each()]
        if found:
            shapes[(info.layer, info.datatype)] = found
    instances = sorted(f"{layout.cell(instance.cell_index).name} {instance.cplx_trans} {instance.size()}"
                       for instance in cell.each_inst())
    return shapes, instances


# A cell that another GDS brings again keeps its shapes once from each, so shapes are compared as sets, and
# the count of cells that hold theirs twice is only told.
def compare_hierarchy(group_layout, group_top, layout):
    doubled = 0
    for index in [group_top.cell_index()] + list(group_top.called_cells()):
        name = group_layout.cell(index).name
        other = layout.cell(name)
        if other is None:
            return f"no cell {name}", doubled
        group_shapes, group_instances = cell_content(group_layout, group_layout.cell(index))
        shapes, instances = cell_content(layout, other)
        if sorted(set(instances)) != sorted(set(group_instances)):
            return f"{name} places other cells", doubled
        for key in set(shapes) | set(group_shapes):
            if set(shapes.get(key, [])) != set(group_shapes.get(key, [])):
                return f"{name} differs on {key[0]}/{key[1]}", doubled
        if sum(map(len, shapes.values())) > sum(map(len, group_shapes.values())) or len(instances) > len(group_instances):
            doubled += 1
    return "", doubled


def empty_cells(layout, top, allowed):
    names = []
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() and not allowed.match(cell.name):
            names.append(cell.name)
    return sorted(names)


parser = argparse.ArgumentParser()
parser.add_argument("--group-gds", required=True)
parser.add_argument("--group-cell", required=True)
parser.add_argument("--top-gds", required=True)
parser.add_argument("--top-cell", required=True)
parser.add_argument("--allow-empty", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--group-out", required=True)
parser.add_argument("--top-out", required=True)
parser.add_argument("--map-out", required=True)
args = parser.parse_args()
allowed = re.compile(args.allow_empty)
for output in (args.group_out, args.top_out, args.map_out):
    if os.path.exists(output):
        os.remove(output)

# GROUP
group_layout = kdb.Layout()
group_layout.read(args.group_gds)
group_top = group_layout.cell(args.group_cell)
if group_top is None:
    fail(f"{args.group_gds} has no cell {args.group_cell}")
missing = empty_cells(group_layout, group_top, allowed)
if missing:
    fail(f"{args.group_gds}: {len(missing)} empty cells, first {missing[0]}")

# TOP
# The flow's own merge already holds the group's layout when the group's GDS was among its inputs. Otherwise the
# group's GDS is read into the top's, where its cell takes the place of the empty one of the same name. Nothing
# is written before the group in the top is found equal to the group's own GDS.
top_layout = kdb.Layout()
top_layout.read(args.top_gds)
top = top_layout.cell(args.top_cell)
if top is None:
    fail(f"{args.top_gds} has no cell {args.top_cell}")
placed = top_layout.cell(args.group_cell)
if placed is None or args.group_cell not in [top_layout.cell(index).name for index in top.called_cells()]:
    fail(f"{args.top_gds}: {args.top_cell} places no {args.group_cell}")
merged = placed.is_empty()
if merged:
    top_layout.read(args.group_gds)
    top = top_layout.cell(args.top_cell)
missing = empty_cells(top_layout, top, allowed)
if missing:
    fail(f"{args.top_gds}: {len(missing)} empty cells, first {missing[0]}")
difference, doubled = compare_hierarchy(group_layout, group_top, top_layout)
if difference:
    fail(f"{args.group_cell} in {args.top_gds} is not the layout of {args.group_gds}: {difference}")
shutil.copyfile(args.group_gds, args.group_out)
print(f"{args.group_out}: copy of {args.group_gds}")
if merged:
    top_layout.write(args.top_out)
    note = f"{args.top_gds} merged with {args.group_gds}"
else:
    shutil.copyfile(args.top_gds, args.top_out)
    note = f"copy of {args.top_gds}, which holds the group's layout"
print(f"{args.top_out}: {note}, {args.group_cell} equal to {args.group_gds} cell by cell")
if doubled:
    print(f"NOTE {doubled} cells of {args.group_cell} hold their shapes twice in {args.top_out}, once from each GDS")

# LAYER MAP
# The flow streams with the layer map of the kit's KLayout technology and no map file of its own.
technology = open(args.tech).read()
entries = []
for text in re.findall(r"layer_map\(([^)]*)\)", technology):
    entries += re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text)
if not entries:
    fail(f"no layer map in {args.tech}")
with open(args.map_out, "w") as output:
    for name, layer, datatype in entries:
        output.write(f"{name} {layer} {datatype}\n")
print(f"{args.map_out}: {len(entries)} layers from {args.tech}")
