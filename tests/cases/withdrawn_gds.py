import sys

import klayout.db as kdb

# a top that places one withdrawn cell and only references it, as a merged GDS can
folder = sys.argv[1]
for name, leaf in (("bad", "sg13g2_nand4_1"), ("good", "sg13g2_nand2_1")):
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("withdrawn_" + name)
    cell = layout.create_cell(leaf)
    cell.ghost_cell = name == "bad"
    top.insert(kdb.CellInstArray(cell.cell_index(), kdb.Trans(kdb.Point(0, 0))))
    options = kdb.SaveLayoutOptions()
    options.write_context_info = False
    layout.write("%s/withdrawn_%s.gds" % (folder, name), options)
