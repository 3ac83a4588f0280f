# Planted faults of the mask comparison
#
# Run as: klayout -zz -r tests/masks_bad/plant.py -rd source=GDS -rd target=GDS -rd fault=m6|move

import pya

layout = pya.Layout()
layout.read(source)
top = layout.top_cell()

# Add a 1 x 0.1 um M6 box in the middle of the die
if fault == "m6":
    top.shapes(layout.layer(60, 0)).insert(pya.DBox(90.0, 60.0, 91.0, 60.1))
    print("plant: M6 box (90,60;91,60.1) added")

# Move the first standard cell of the top cell by one site to the east
elif fault == "move":
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if "_ASAP7_75t_" in name and not name.startswith(("DECAP", "FILLER", "TAP")):
            before = instance.dcplx_trans
            instance.transform(pya.DTrans(0.054, 0.0))
            print(f"plant: {name} at {before} moved to {instance.dcplx_trans}")
            break

else:
    raise SystemExit(f"plant: unknown fault {fault}")

layout.write(target)
print(f"plant: wrote {target}")
