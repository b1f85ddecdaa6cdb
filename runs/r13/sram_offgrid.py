# Bonito-HCF run r13 record: count the Metal1 pin shapes (layer 8/2) of the kit's two SRAM layouts that lie off
# the 5 nm grid. Run with $PYTHON_EXE runs/r13/sram_offgrid.py; needs PDK_ROOT.
import os
import sys

import klayout.db as db

missing = 0
for name in ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]:
    path = os.environ["PDK_ROOT"] + f"/ihp-sg13g2/libs.ref/sg13g2_sram/gds/{name}.gds"
    layout = db.Layout()
    layout.read(path)
    layer = layout.find_layer(8, 2)
    if layout.cell(name) is None or layer is None:
        print(f"sram_offgrid: {name}: no top cell or no Metal1 pin layer in {path}")
        missing += 1
        continue
    shapes = 0
    off = 0
    it = layout.cell(name).begin_shapes_rec(layer)
    while not it.at_end():
        shape = it.shape()
        if not shape.is_text():
            polygon = shape.polygon.transformed(it.trans())
            shapes += 1
            if any(p.x % 5 or p.y % 5 for p in polygon.each_point_hull()):
                off += 1
        it.next()
    print(f"sram_offgrid: {name}: {shapes} Metal1 pin shapes, {off} off the 5 nm grid (database unit {layout.dbu} um)")
sys.exit(1 if missing else 0)
