#!/usr/bin/env python3
"""Writes the DEF files of the tiny block in tiny.v: place.def, cts.def, final.def and bad_final.def."""

import os

FOLDER = os.path.dirname(os.path.abspath(__file__))
WIDTH, HEIGHT = 20000, 5400

BASE = [("clkbuf", "BUFx4f_ASAP7_75t_L"), ("input1", "BUFx2_ASAP7_75t_R"), ("first", "SDFHx1_ASAP7_75t_R"),
        ("second", "SDFHx1_ASAP7_75t_R"), ("third", "SDFHx1_ASAP7_75t_R"), ("output1", "BUFx2_ASAP7_75t_R"),
        ("tap1", "TAPCELL_ASAP7_75t_R")]
CTS = BASE + [(f"hold{index}", "BUFx2_ASAP7_75t_R") for index in range(1, 5)]
FINAL = BASE + [("hold1", "HB1xp67_ASAP7_75t_R"), ("hold2", "HB1xp67_ASAP7_75t_R"), ("hold3", "BUFx2_ASAP7_75t_R"),
                ("hold4", "BUFx2_ASAP7_75t_R"), ("hold5", "HB1xp67_ASAP7_75t_R")]
PINS = [("clk", "INPUT"), ("cfg_clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT"), ("din", "INPUT"),
        ("dout", "OUTPUT")]
NETS = {
    "clk": [("PIN", "clk"), ("clkbuf", "A")],
    "clk_leaf": [("clkbuf", "Y"), ("first", "CLK"), ("third", "CLK")],
    "cfg_clk": [("PIN", "cfg_clk"), ("second", "CLK")],
    "scan_en": [("PIN", "scan_en"), ("first", "SE"), ("second", "SE"), ("third", "SE")],
    "scan_in": [("PIN", "scan_in"), ("hold1", "A")],
    "scan_held": [("hold1", "Y"), ("first", "SI")],
    "din": [("PIN", "din"), ("input1", "A")],
    "din_buffered": [("input1", "Y"), ("hold2", "A")],
    "din_held": [("hold2", "Y"), ("first", "D")],
    "q1": [("first", "QN"), ("hold3", "A"), ("second", "SI")],
    "q1_held": [("hold3", "Y"), ("second", "D")],
    "q2": [("second", "QN"), ("hold4", "A"), ("third", "SI")],
    "q2_held": [("hold4", "Y"), ("third", "D")],
    "q3": [("third", "QN"), ("hold5", "A")],
    "q3_held": [("hold5", "Y"), ("output1", "A")],
    "dout": [("output1", "Y"), ("PIN", "dout")],
}
# layer, offset and pitch of the kit's tracks, both directions
TRACKS = [("M1", 9, 36), ("M2", 9, 36), ("M3", 9, 36), ("M4", 12, 48), ("M5", 12, 48), ("M6", 16, 64),
          ("M7", 16, 64), ("M8", 116, 80), ("M9", 116, 80), ("Pad", 116, 80)]


def write(name, title, cells, connected):
    lines = [f"# {title}; written by make_defs.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;',
             "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;",
             "ROW ROW_0 asap7sc7p5t 0 2160 N DO 370 BY 1 STEP 54 0 ;"]
    for layer, offset, pitch in TRACKS:
        lines.append(f"TRACKS X {offset} DO {(WIDTH - offset) // pitch} STEP {pitch} LAYER {layer} ;")
        lines.append(f"TRACKS Y {offset} DO {(HEIGHT - offset) // pitch} STEP {pitch} LAYER {layer} ;")
    lines.append(f"COMPONENTS {len(cells)} ;")
    for index, (cell, master) in enumerate(cells):
        lines.append(f"    - {cell} {master} + PLACED ( {1080 * (index + 1)} 2160 ) N ;")
    lines.append("END COMPONENTS")
    if connected:
        lines.append(f"PINS {len(PINS)} ;")
        for index, (pin, direction) in enumerate(PINS):
            x = 0 if direction == "INPUT" else WIDTH
            lines.append(f"    - {pin} + NET {pin} + DIRECTION {direction} + USE SIGNAL")
            lines.append(f"      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( {x} {504 + 720 * index} ) N ;")
        lines.append("END PINS")
        lines.append(f"NETS {len(NETS)} ;")
        for net, ends in NETS.items():
            lines.append(f"    - {net} " + " ".join(f"( {cell} {pin} )" for cell, pin in ends) + " + USE SIGNAL ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    with open(os.path.join(FOLDER, name), "w") as handle:
        handle.write("\n".join(lines) + "\n")


write("place.def", "the tiny block before any repair", BASE, False)
write("cts.def", "the tiny block after a clock-tree stage that added hold1 to hold4", CTS, False)
write("final.def", "the tiny block after an ECO that added hold5 and resized hold1 and hold2", FINAL, True)
write("bad_final.def", "the final layout with a cell that tiny.v lacks", FINAL + [("hold6", "HB1xp67_ASAP7_75t_R")],
      False)
