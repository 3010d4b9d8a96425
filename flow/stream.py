# GDS of the routed design, merged with the layouts of its cells (run by klayout -zz -r)
#
# Variables (-rd): design_def, output_gds, technology, layer_map, lef_files, gds_files

import pya


# sys.exit() ends KLayout with status 0, so failures raise instead.
def fail(message):
    raise RuntimeError(f"stream.py: {message}")


names = ("design_def", "output_gds", "technology", "layer_map", "lef_files", "gds_files")
missing = [name for name in names if name not in globals()]
if missing:
    fail(f"missing -rd {', '.join(missing)}")

# Reader settings from the kit's technology, with the layer map and LEFs given
# by full path. The .lyt would otherwise look for them beside the DEF, and a
# DEF from another folder then loses its vias with no more than a warning.
with open(technology) as handle:
    kit = pya.Technology.technology_from_xml(handle.read())
options = kit.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_layout_files = gds_files.split()
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(design_def, options)
top = layout.top_cell()

# Every cell placed in the design needs a layout from the kit. Cells further
# down may be empty, as some in the SRAMs are.
abstracts = []
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith(lefdef.via_cellname_prefix):
        continue
    if cell.is_ghost_cell() or cell.is_empty():
        abstracts.append(cell.name)
if abstracts:
    fail(f"no layout for {len(abstracts)} cells: {' '.join(sorted(abstracts)[:10])}")

# A DEF read without its technology LEF loses its vias with only a warning.
via_layer = layout.find_layer(pya.LayerInfo(19, 0))
vias = 0
if via_layer is not None:
    shapes = top.begin_shapes_rec(via_layer)
    while not shapes.at_end():
        vias += 1
        shapes.next()
if vias == 0:
    fail("no Via1 shapes in the layout")

layout.write(output_gds)
print(f"stream.py: {top.name}, {top.child_instances()} instances, {vias} Via1 shapes, wrote {output_gds}")
