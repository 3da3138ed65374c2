"""Layouts for the antenna check's own test (make antenna-check-cases).

Writes two GDS files into the folder given as the first argument, each with one SRAM of the design and a
Metal2 wire of 0.26 x 200.5 um run from its input pin A_ADDR[1] (gate area 0.20085 um2 in the macro's LEF):
- antenna_bad.gds: the wire alone, a cumulative Metal2 ratio above 260, which the check must fail;
- antenna_good.gds: the same wire joined at its far end by Via1 to an sg13g2_antennanp's Metal1 pin, which
  the check must pass, since a diode joined on Metal1 protects the gate from Metal1 up.
The SRAM and the diode are read from the kit at run time; nothing of the kit is copied into the repository.
Run with a Python that has the klayout module.
"""
import os
import sys

import klayout.db as kdb

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PDK = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)
SRAM_Y = 300.0
PIN_X = (368.015, 368.275)   # A_ADDR[1] on Metal2 at the macro's bottom edge
WIRE_END = 99.5


def write(path, with_diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    layout.read(f"{PDK}/sg13g2_sram/gds/{SRAM}.gds")
    if with_diode:
        layout.read(f"{PDK}/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    top = layout.create_cell("antenna_case")
    sram = layout.cell(SRAM)
    top.insert(kdb.DCellInstArray(sram.cell_index(), kdb.DTrans(0.0, SRAM_Y)))
    metal2 = layout.layer(*METAL2)
    top.shapes(metal2).insert(kdb.DBox(PIN_X[0], WIRE_END, PIN_X[1], SRAM_Y + 0.26))
    if with_diode:
        diode = layout.cell("sg13g2_antennanp")
        # the diode's Metal1 pin spans x 0.38 to 0.98 and y 2.08 to 2.68 in the cell
        top.insert(kdb.DCellInstArray(diode.cell_index(), kdb.DTrans(PIN_X[0] - 0.5, WIRE_END - 2.3)))
        top.shapes(layout.layer(*VIA1)).insert(kdb.DBox(PIN_X[0] + 0.035, WIRE_END + 0.1, PIN_X[0] + 0.225, WIRE_END + 0.29))
    # keep only the cells that the case uses, so that the deck reads no unused library cell
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.is_top():
            layout.delete_cell_rec(cell.cell_index())
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "antenna_bad.gds"), False)
    write(os.path.join(folder, "antenna_good.gds"), True)


if __name__ == "__main__":
    main()
