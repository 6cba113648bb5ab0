# ==============================================================================
# masks_metal5.py : bad case of the masks check, one Metal5 shape added
# ==============================================================================

# Run in KLayout: klayout -zz -r tests/cases/masks_metal5.py -rd source=IN.gds -rd target=OUT.gds

import klayout.db as db

layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
metal5 = layout.layer(67, 0)
centre = top.bbox().center()
top.shapes(metal5).insert(db.Box(centre.x, centre.y, centre.x + 2000, centre.y + 200))
layout.write(target)
print(f"masks case: one Metal5 box added at {centre.x} {centre.y}")
