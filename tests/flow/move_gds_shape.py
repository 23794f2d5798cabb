# Copy of a GDS with one shape moved
import sys

import klayout.db as db

STEP_UM = 0.1

gds_file, out_file, layer_name = sys.argv[1:4]
layer_numbers = {"Active": (11, 0), "M1": (19, 0), "M2": (20, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
                 "V5": (55, 0), "V6": (65, 0)}
if layer_name not in layer_numbers:
    sys.exit(f"move shape: unknown layer {layer_name}, expected one of {' '.join(layer_numbers)}")
layout = db.Layout()
layout.read(gds_file)
top = layout.cell("ldpc_decoder")
layer = layout.find_layer(*layer_numbers[layer_name])
if top is None or layer is None:
    sys.exit(f"move shape: {gds_file} has no cell ldpc_decoder or no layer {layer_name}")
step = db.Trans(db.Vector(round(STEP_UM / layout.dbu), 0))

# Move the lowest-left shape of the top cell
shapes = sorted((shape for shape in top.shapes(layer).each() if not shape.is_text()),
                key=lambda shape: (shape.bbox().left, shape.bbox().bottom, shape.bbox().right, shape.bbox().top))
if shapes:
    moved = shapes[0]
    where = f"top cell shape {moved.to_s()}"
    moved.transform(step)

# Otherwise move a shape in a private copy of one placed cell
# Moving it in the shared cell would move it in every instance; the copy changes one instance only.
else:
    for instance in top.each_inst():
        cell = instance.cell
        if not instance.is_regular_array() and not cell.shapes(layer).is_empty():
            break
    else:
        sys.exit(f"move shape: no shape on {layer_name} in the top cell or a cell placed in it")
    variant = layout.cell(layout.add_cell(f"{cell.name}_MOVED"))
    variant.copy_shapes(cell)
    instance.cell_index = variant.cell_index()
    moved = next(shape for shape in variant.shapes(layer).each() if not shape.is_text())
    where = f"shape {moved.to_s()} of instance {instance.to_s()}"
    moved.transform(step)

layout.write(out_file)
print(f"move shape: {layer_name} {where} moved by {STEP_UM} um, written to {out_file}")
