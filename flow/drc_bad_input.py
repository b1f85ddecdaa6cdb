"""Write a small GDS that breaks one rule of the kit's deck, to see the deep DRC check fail.

Usage: $PYTHON_EXE flow/drc_bad_input.py OUT.gds

The top cell bad_metal1 holds one Metal1 (8/0) strip 0.10 um wide and 2 um long, under the deck's minimum Metal1
width of 0.16 um (M1.a).
"""
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('bad_metal1')
    metal1 = layout.layer(8, 0)
    top.shapes(metal1).insert(db.Box(0, 0, 100, 2000))
    layout.write(sys.argv[1])
    print(f'drc_bad_input: wrote {sys.argv[1]} with a Metal1 strip 0.10 um wide')


main()
