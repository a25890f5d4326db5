import pya

# two small streams of a top cell with one memory: the first keeps the memory's pin, the second
# writes it empty but also moves an M6 wire of the top cell
out_dir = globals()["out_dir"]

for name, moved in (("memory_pins", False), ("moved_wire", True)):
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fei")
    memory = layout.create_cell("fakeram7_128x64")
    m4_pin = layout.layer(40, 251)
    m6 = layout.layer(60, 0)
    if not moved:
        memory.shapes(m4_pin).insert(pya.Box(0, 0, 24, 200))
    top.insert(pya.CellInstArray(memory.cell_index(), pya.Trans(pya.Point(1000, 1000))))
    top.shapes(m6).insert(pya.Box(0, 5000 + (48 if moved else 0), 9000, 5080 + (48 if moved else 0)))
    layout.write("%s/%s.gds" % (out_dir, name))
