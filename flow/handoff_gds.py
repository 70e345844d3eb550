# Hand-off GDS: the top's routed DEF with the kit's standard cells, the
# partition's own stream-out merged in, and the kit's SRAMs as empty cells
# of their own names (klayout -b -r flow/handoff_gds.py -rd layout_def=...
# -rd top=... -rd lefs=... -rd cells=... -rd block_gds=... -rd block=...
# -rd macros=... -rd top_gds=... -rd out=...)
#
# The flow's stream-out reads every GDS into one layout, which joins cells
# of the same name: in the top's final.gds the standard cells under the
# partition hold their shapes twice, and SRAM cells of different sizes
# share leaf cells whose contents were added together. Here each cell is
# taken once, and a partition cell that differs from the top's cell of
# the same name is renamed.
import os
import sys

import pya


def fail(text):
    print(f"handoff_gds: {text}")
    sys.exit(1)


# Shapes compared one by one on a layer that holds few, counted on others
def signature(layout, cell):
    shapes = []
    for layer in layout.layer_indexes():
        info = f"{layout.get_info(layer).layer}/{layout.get_info(layer).datatype}"
        count = cell.shapes(layer).size()
        if count > 5000:
            shapes.append(f"{info} {count} shapes over {pya.Region(cell.shapes(layer)).merged().area()}")
        else:
            shapes.extend(f"{info} {shape}" for shape in cell.shapes(layer).each())
    instances = [f"{layout.cell(instance.cell_index).name} {instance.trans} {instance.cplx_trans}"
                 for instance in cell.each_inst()]
    return sorted(shapes), sorted(instances)


# Shape count and covered area on each layer; a DEF and its stream-out
# hold the same shapes in other forms (paths and boxes against polygons)
def layer_areas(layout, cell):
    areas = []
    for layer in layout.layer_indexes():
        region = pya.Region(cell.shapes(layer))
        if region.count():
            info = layout.get_info(layer)
            areas.append((info.layer, info.datatype, region.count(), region.merged().area()))
    return sorted(areas)


kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech")
technology = pya.Technology()
technology.load(os.path.join(kit, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(kit, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs.split()]
options.lefdef_config.read_lef_with_def = False

# Top from its DEF, standard cells from the kit
layout = pya.Layout()
layout.read(layout_def, options)
if layout.cell(top) is None:
    fail(f"{top} is not in {layout_def}")
for cell in layout.each_cell():
    if cell.name != top and not cell.name.startswith("VIA"):
        cell.clear()
for path in cells.split():
    layout.read(path)

# The top's own shapes match its final stream-out
streamed = pya.Layout()
streamed.read(top_gds)
if layer_areas(layout, layout.cell(top)) != layer_areas(streamed, streamed.cell(top)):
    fail(f"the shapes of {top} differ from {top_gds}")

# SRAMs by reference
macro_names = macros.split()
for name in macro_names:
    cell = layout.cell(name)
    if cell is not None:
        cell.prune_subcells()
        cell.clear()

# Partition from its own stream-out, with its SRAMs emptied the same way
partition = pya.Layout()
partition.read(block_gds)
if partition.cell(block) is None or layout.cell(block) is None:
    fail(f"{block} is missing from {block_gds} or from {top}")
for name in macro_names:
    cell = partition.cell(name)
    if cell is not None:
        cell.prune_subcells()
        cell.clear()
    elif layout.cell(name) is None:
        fail(f"macro {name} is placed at neither level")
# A cell equal to the top's cell of the same name is taken from the top,
# so its shapes are not copied a second time. Cells are compared from the
# leaves up, since a renamed child changes its parent.
renamed = []
shared = []
for index in partition.each_cell_bottom_up():
    cell = partition.cell(index)
    other = layout.cell(cell.name)
    if cell.name == block or other is None:
        continue
    if signature(partition, cell) == signature(layout, other):
        shared.append(cell)
    else:
        renamed.append(cell.name)
        cell.name = f"{block}_{cell.name}"
expected = {cell.cell_index(): signature(partition, cell) for cell in partition.each_cell()}
for cell in shared:
    cell.clear_shapes()
    cell.clear_insts()
if not layout.cell(block).is_empty():
    fail(f"{block} in {top} already holds layout")
source = partition.cell(block)
merged = [source.cell_index()] + list(source.called_cells())
mapping = pya.CellMapping()
mapping.from_names_full(layout, layout.cell(block).cell_index(), partition, source.cell_index())
layout.cell(block).copy_tree_shapes(source, mapping)

# The copy makes instances of new cells only, so the instances of every
# merged cell are placed again, the top's shared cells among them
shared_names = {cell.name for cell in shared}
for index in merged:
    if partition.cell(index).name in shared_names:
        continue
    target = layout.cell(mapping.cell_mapping(index))
    target.clear_insts()
    for instance in partition.cell(index).each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping.cell_mapping(instance.cell_index) if mapping.has_mapping(instance.cell_index) \
            else layout.cell(partition.cell(instance.cell_index).name).cell_index()
        target.insert(array)

# Every partition cell arrived whole
differ = [partition.cell(index).name for index in merged
          if expected[index] != signature(layout, layout.cell(mapping.cell_mapping(index)))]
if differ:
    fail(f"{len(differ)} cells of {block} differ after the merge, first {differ[0]}")
placed = sum(1 for _ in layout.cell(block).each_parent_inst())
print(f"handoff_gds: {block} placed {placed} times, {len(merged)} cells merged, {len(shared)} of them "
      f"the top's own, renamed for differing from the top's cell of the same name: {' '.join(renamed) or 'none'}")

# Only what the top places is kept, as in the flow's stream-out
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# Only the SRAMs and the kit's layout-free bit-cell corners may be empty
errors = 0
for cell in result.each_cell():
    if cell.name != top and cell.parent_cells() == 0:
        print(f"handoff_gds: cell {cell.name} is not placed")
        errors += 1
    if cell.is_empty() and cell.name not in macro_names:
        print(f"handoff_gds: cell {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(1)
result.write(out)
print(f"handoff_gds: {out} written, {result.cells()} cells, SRAMs by reference: {' '.join(macro_names)}")
