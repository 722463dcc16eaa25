def snap(value, start, step):
    return round((value - start) / step) * step + start

def pin(name, direction, layer, box, x, y, lines):
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL",
              "      + PORT",
              f"        + LAYER {layer} ( {box[0]} {box[1]} ) ( {box[2]} {box[3]} )",
              f"        + FIXED ( {x} {y} ) N ;"]

lines = []
VERT = (-70, -1000, 70, 1000)
HORZ = (-1000, -150, 1000, 150)
north = ["ddr_wdata[64]", "ddr_wdata[65]", "ddr_wdata[0]", "ddr_wstrb[0]", "ddr_wvalid",
         "ddr_wready", "ddr_wlast", "ddr_awvalid", "ddr_awready", "ddr_bvalid", "ddr_wdata[32]", "ddr_arvalid",
         "ddr_rvalid", "ddr_rdata[0]", "ddr_rdata[64]", "ddr_rdata[32]", "ddr_rdata[96]", "ddr_wdata[96]"]
xs = [round(snap(100 + 5.52 * k, 0.23, 0.46) * 1000) for k in range(len(north))]
i, j = north.index("ddr_rdata[64]"), north.index("ddr_rdata[32]")
xs[i], xs[j] = xs[j], xs[i]
for name, x in zip(north, xs):
    direction = "INPUT" if name in ("ddr_wready", "ddr_awready", "ddr_bvalid", "ddr_rvalid") or name.startswith("ddr_rdata") else "OUTPUT"
    pin(name, direction, "met2", VERT, x, 3039000, lines)
west = ["s_axis_tvalid", "s_axis_tready", "s_axis_tdata[0]", "s_axis_tdata[1]", "s_axis_tdata[2]", "s_axis_tdata[3]"]
for k, name in enumerate(west):
    y = round(snap(1880 + 4.76 * k, 0.34, 0.68) * 1000)
    if name == "s_axis_tdata[1]":
        y += 200
    pin(name, "OUTPUT" if name == "s_axis_tready" else "INPUT", "met3", HORZ, 1000, y, lines)
south = ["m_axis_tvalid", "m_axis_tuser[0]", "m_axis_tuser[1]", "m_axis_tdata[0]", "m_axis_tdata[1]", "m_axis_tdata[2]"]
for k, name in enumerate(south):
    x = 1150230 if name == "m_axis_tdata[2]" else round(snap(1260 + 7.36 * k, 0.23, 0.46) * 1000)
    pin(name, "OUTPUT", "met2", VERT, x, 1000, lines)
rows = [(["reg_req", "reg_we", "reg_addr[0]", "reg_addr[1]", "reg_wdata[0]", "reg_rdata[0]", "reg_ack"], 100, 8.28),
        (["cfg_clk", "cfg_rst_n"], 730, 20),
        (["core_rst_n", "core_clk", "scan_en"], 789.37, 20),
        (["test_mode", "scan_in[0]", "scan_out[0]"], 880, 8.28)]
for names, start, step in rows:
    for k, name in enumerate(names):
        x = round(snap(start + step * k, 0.23, 0.46) * 1000)
        y = 6000 if name == "reg_addr[1]" else 1000
        direction = "OUTPUT" if name in ("reg_rdata[0]", "reg_ack", "scan_out[0]") else "INPUT"
        pin(name, direction, "met2", VERT, x, y, lines)
supply = []
for name, use, y in (("VDD", "POWER", 1500000), ("VSS", "GROUND", 1513600)):
    supply += [f"    - {name} + NET {name} + SPECIAL + DIRECTION INOUT + USE {use}",
               "      + PORT",
               "        + LAYER met5 ( -1189790 -800 ) ( 1189790 800 )",
               f"        + FIXED ( 1199910 {y} ) N ;"]
count = (len(lines) + len(supply)) // 4
header = ["# Written by tests/cases/rect_pins_bad.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN mseq ;",
          "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2400000 3040000 ) ;",
          "TRACKS X 230 DO 5217 STEP 460 LAYER met2 ;", "TRACKS Y 230 DO 6609 STEP 460 LAYER met2 ;",
          "TRACKS X 340 DO 3529 STEP 680 LAYER met3 ;", "TRACKS Y 340 DO 4470 STEP 680 LAYER met3 ;",
          f"PINS {count} ;"]
print("\n".join(header + supply + lines + ["END PINS", "END DESIGN"]))
