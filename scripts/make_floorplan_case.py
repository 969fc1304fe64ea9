#!/usr/bin/env python3
import argparse
import os

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
FLOP = "sky130_fd_sc_hd__sdfrtp_1"
MACROS = ["u_cal0", "u_cal1", "u_lag0", "u_lag1", "u_act0", "u_act1", "u_dly0", "u_dly1"]


def header(die):
    return ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ipp ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % die]


def rows(core, count):
    lines = []
    for index in range(count):
        y = core[1] + index * 2720
        sites = (core[2] - core[0]) // 460
        lines.append("ROW ROW_%d unithd %d %d %s DO %d BY 1 STEP 460 0 ;" % (index, core[0], y, "N" if index % 2 == 0 else "FS", sites))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes a small layout that breaks the floorplan rules, for the floorplan check to reject.")
    parser.add_argument("--out", default="tests/cases/floorplan_broken")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # three times as wide as high, and nearly empty
    die = (3000000, 1000000)
    core = (10120, 10880, 2989800, 989000)
    components = ["    - u_core.%s.u_macro %s ;" % (key, SRAM) for key in MACROS]
    components += ["    - u_frame.r%d %s ;" % (index, FLOP) for index in range(2)]
    floorplan = header(die) + rows(core, 2)
    floorplan += ["COMPONENTS %d ;" % len(components)] + components + ["END COMPONENTS", "END DESIGN"]
    with open(os.path.join(args.out, "floorplan.def"), "w") as out:
        out.write("\n".join(floorplan) + "\n")

    # one macro turned, one in the wrong row, no channel blockages, a pixel pin
    # on the north edge and one on met5, and a single chain across both clocks
    places = {
        "u_cal0": (160080, 560000, "FS"), "u_cal1": (903440, 560000, "FS"),
        "u_lag0": (1646800, 560000, "E"), "u_lag1": (1646800, 32760, "FS"),
        "u_act0": (114540, 32760, "FS"), "u_act1": (857900, 32760, "FS"),
        "u_dly0": (1691420, 32760, "FS"), "u_dly1": (2434780, 32760, "FS"),
    }
    placed = header(die) + rows(core, 2)
    placed.append("COMPONENTS 10 ;")
    for key in MACROS:
        x, y, orient = places[key]
        placed.append("    - u_core.%s.u_macro %s + FIXED ( %d %d ) %s ;" % (key, SRAM, x, y, orient))
    placed.append("    - u_frame.r0 %s + PLACED ( 20240 10880 ) N ;" % FLOP)
    placed.append("    - u_frame.r1 %s + PLACED ( 40480 10880 ) N ;" % FLOP)
    placed.append("END COMPONENTS")
    pins = [
        ("clk", "INPUT", "met2", 1500000, 0), ("aclk", "INPUT", "met2", 1501000, 0),
        ("scan_in[0]", "INPUT", "met2", 1502000, 0), ("scan_out[0]", "OUTPUT", "met2", 1503000, 0),
        ("pix_in_valid", "INPUT", "met2", 500000, 1000000), ("pix_out_valid", "OUTPUT", "met5", 3000000, 500000),
    ]
    placed.append("PINS %d ;" % len(pins))
    for name, direction, layer, x, y in pins:
        placed.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        placed.append("      + PORT + LAYER %s ( -140 -140 ) ( 140 140 ) + PLACED ( %d %d ) N ;" % (layer, x, y))
    placed.append("END PINS")
    nets = [
        "    - clk ( PIN clk ) ( u_frame.r0 CLK ) + USE SIGNAL ;",
        "    - aclk ( PIN aclk ) ( u_frame.r1 CLK ) + USE SIGNAL ;",
        "    - scan_in[0] ( PIN scan_in[0] ) ( u_frame.r0 SCD ) + USE SIGNAL ;",
        "    - link ( u_frame.r0 Q ) ( u_frame.r1 SCD ) + USE SIGNAL ;",
        "    - scan_out[0] ( PIN scan_out[0] ) ( u_frame.r1 Q ) ( u_frame.r0 D ) + USE SIGNAL ;",
        "    - pix_in_valid ( PIN pix_in_valid ) ( u_frame.r1 D ) + USE SIGNAL ;",
        "    - pix_out_valid ( PIN pix_out_valid ) ( u_core.u_lag1.u_macro dout1[0] ) + USE SIGNAL ;",
    ]
    placed += ["NETS %d ;" % len(nets)] + nets + ["END NETS", "END DESIGN"]
    with open(os.path.join(args.out, "placed.def"), "w") as out:
        out.write("\n".join(placed) + "\n")


if __name__ == "__main__":
    main()
