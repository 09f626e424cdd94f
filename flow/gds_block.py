# Partition layout for the top's merge

# Empty the standard cells of the partition's GDS, so that the top's merge
# takes their drawing once, from the kit, instead of adding a second copy of
# every shape to each cell of the same name. Give the partition's own via
# cells a prefix, because the merge would otherwise add their shapes to the
# top's via cells of the same name.
import pya

layout = pya.Layout()
layout.read(source)
top = layout.cell(top_cell)
if top is None:
    raise SystemExit(f"gds block: no cell {top_cell} in {source}")
emptied = 0
renamed = 0
for cell in layout.each_cell():
    if cell.name.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
        cell.clear_shapes()
        cell.clear_insts()
        emptied += 1
    elif cell.cell_index() != top.cell_index():
        cell.name = f"{top_cell}_{cell.name}"
        renamed += 1
layout.write(target)
print(f"gds block: {emptied} standard cells emptied and {renamed} own cells renamed in {target}")
