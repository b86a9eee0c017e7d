#!/usr/bin/env python3
"""Writes the layout cases: partition floorplans at 54% and 60%, and tops with 10 um and 15 um channels."""
import pathlib
import sys

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
SCALE = 1000
ROWS, SITES = 40, 200                     # 10.8 x 10.8 um of core
FLOP, FLOP_AREA = "SDFHx1_ASAP7_75t_L", 1.35 * 0.27


def floorplan(percent):
    core = ROWS * 0.27 * SITES * 0.054
    count = round(core * percent / 100 / FLOP_AREA)
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN slp_part ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", "DIEAREA ( 0 0 ) ( 12000 12000 ) ;"]
    for row in range(ROWS):
        orientation = "FS" if row % 2 else "N"
        lines.append(f"ROW ROW_{row} asap7sc7p5t 600 {600 + row * 270} {orientation} DO {SITES} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {count + 2} ;")
    lines += [f"- flop{index} {FLOP} ;" for index in range(count)]
    lines += ["- tap0 TAPCELL_ASAP7_75t_L + FIXED ( 600 600 ) N ;", "- tap1 TAPCELL_ASAP7_75t_L + FIXED ( 600 870 ) FS ;"]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def top(gaps):
    width, height = 100.0, 200.0
    places, x = [], 20.0
    for index in range(4):
        places.append((f"u_part{index}", x, 230.0, "N"))
        places.append((f"u_part{index + 4}", x, 20.0, "FS"))
        x += width + (gaps[index] if index < 3 else 0)
    lines = ["VERSION 5.8 ;", "DESIGN slp_top ;", f"UNITS DISTANCE MICRONS {SCALE} ;", "DIEAREA ( 0 0 ) ( 900000 450000 ) ;",
             f"COMPONENTS {len(places)} ;"]
    lines += [f"- {name} slp_part + FIXED ( {round(x * SCALE)} {round(y * SCALE)} ) {orient} ;" for name, x, y, orient in places]
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


(folder / "floorplan_54.def").write_text(floorplan(54))
(folder / "floorplan_60.def").write_text(floorplan(60))
(folder / "top_10um.def").write_text(top([10, 10, 10]))
(folder / "top_15um.def").write_text(top([10, 15, 10]))
(folder / "slp_part.lef").write_text("VERSION 5.8 ;\nMACRO slp_part\n  CLASS BLOCK ;\n  SIZE 100 BY 200 ;\nEND slp_part\n\nEND LIBRARY\n")
