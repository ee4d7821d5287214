import os
import pya

out = os.path.abspath(out)


def write(name, child):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("epd_panel")
    macro = layout.create_cell(child)
    macro.shapes(layout.layer(10, 0)).insert(pya.Box(0, 0, 16720, 42000))
    top.insert(pya.CellInstArray(macro.cell_index(), pya.Trans(pya.Point(1000, 2000))))
    layout.write(os.path.join(out, name))


write("good.gds", "fakeram_256x64")
write("bad.gds", "fakeram_256x128")
