# ============================================================================
# gds_plain.py  Rewrite a GDS without the writer's dates
# ============================================================================

"""Write a merged GDS again without the dates in its library and cell
records, so that the same layout always gives the same file.

The merge stamps the time of writing into the file. A slice rebuilt from the
same database then gives a GDS that differs from the one its sign-off run
judged, by those dates alone. Run by the layout viewer in batch mode with
the variable gds (the file, rewritten in place).
"""

import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db


def main():
    if not os.path.isfile(gds):
        print(f"gds plain: no file {gds}", file=sys.stderr)
        sys.exit(1)
    layout = db.Layout()
    layout.read(gds)
    before = layout.top_cells()
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    temporary = gds + ".plain"
    layout.write(temporary, options)

    check = db.Layout()
    check.read(temporary)
    if sorted(cell.name for cell in check.top_cells()) != sorted(cell.name for cell in before) \
            or check.cells() != layout.cells():
        print(f"gds plain: {temporary} does not read back with the same cells", file=sys.stderr)
        sys.exit(1)
    os.replace(temporary, gds)
    print(f"gds plain: {gds} rewritten without dates, {layout.cells()} cells")


main()
