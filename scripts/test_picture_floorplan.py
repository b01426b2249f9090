"""Tests of flow/picture_floorplan.py on a small hand-written layout."""

import os
import subprocess
import sys

import pytest

pytest.importorskip("klayout.lay")

SCRIPT = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "picture_floorplan.py")

LEF = """\
SITE core
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END core
MACRO BUF
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
END BUF
MACRO FILL
  CLASS CORE SPACER ;
  SIZE 0.054 BY 0.270 ;
END FILL
MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.270 ;
END TAP
MACRO RAM
  CLASS BLOCK ;
  SIZE 10.000 BY 8.000 ;
END RAM
"""

SETTINGS = """\
set macros {
  A0 RAM {u_window.u_a.*} R0 0 0
}
set pin_sides {
  west {kv_*}
  east {clk}
}
"""

COMPONENTS = [
    "- u_window.u_a.u_macro RAM + FIXED ( 2000 2000 ) N ;",
    "- u_flush.g_lane\\[0\\].u_lane._1_ BUF + PLACED ( 14000 2000 ) N ;",
    "- u_stats._2_ BUF + PLACED ( 14000 2270 ) FS ;",
    "- hold3 BUF + PLACED ( 15000 2000 ) N ;",
    "- input1 BUF + PLACED ( 16000 2000 ) N ;",
    "- FILLER_0_1 FILL + SOURCE DIST + PLACED ( 17000 2000 ) N ;",
    "- TAP_1 TAP + SOURCE DIST + PLACED ( 17054 2000 ) N ;",
]


def write_def(path, components=COMPONENTS, cut=None):
    lines = [
        "VERSION 5.8 ;",
        "DESIGN small ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( 0 0 ) ( 30000 20000 ) ;",
        "ROW ROW_0 core 2000 2000 N DO 480 BY 1 STEP 54 0 ;",
        "ROW ROW_1 core 2000 17660 FS DO 480 BY 1 STEP 54 0 ;",
        f"COMPONENTS {len(components)} ;",
        *components,
        "END COMPONENTS",
        "PINS 2 ;",
        "- kv_tdata[0] + NET kv_tdata[0] + DIRECTION INPUT + USE SIGNAL",
        "  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 9000 ) N ;",
        "- clk + NET clk + DIRECTION INPUT + USE SIGNAL",
        "  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 29958 9000 ) N ;",
        "END PINS",
        "BLOCKAGES 1 ;",
        "- PLACEMENT RECT ( 24000 14000 ) ( 30000 20000 ) ;",
        "END BLOCKAGES",
        "NETS 0 ;",
        "END NETS",
        "END DESIGN",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines[:cut]) + "\n")


def draw(tmp_path, def_path):
    (tmp_path / "cells.lef").write_text(LEF)
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    out = tmp_path / "floorplan.png"
    run = subprocess.run([sys.executable, SCRIPT, "--def", str(def_path), "--lef", str(tmp_path / "cells.lef"),
                          "--settings", str(tmp_path / "settings.tcl"), "--out", str(out), "--width", "400"],
                         capture_output=True, text=True)
    return run, out


def test_picture_of_a_small_layout(tmp_path):
    write_def(tmp_path / "small.def")
    run, out = draw(tmp_path, tmp_path / "small.def")
    assert run.returncode == 0, run.stderr
    assert "400 x" in run.stdout
    assert "4 cells, 1 macros, 2 filler and tap cells left out" in run.stdout
    assert out.read_bytes().startswith(b"\x89PNG")


def test_missing_def_fails(tmp_path):
    run, out = draw(tmp_path, tmp_path / "none.def")
    assert run.returncode != 0
    assert not out.exists()


def test_def_cut_inside_components_fails(tmp_path):
    write_def(tmp_path / "cut.def", cut=9)
    run, out = draw(tmp_path, tmp_path / "cut.def")
    assert run.returncode != 0
    assert "ends inside COMPONENTS" in run.stderr
    assert not out.exists()


def test_macro_outside_the_slots_fails(tmp_path):
    moved = [line.replace("u_window.u_a.", "u_window.u_b.") for line in COMPONENTS]
    write_def(tmp_path / "moved.def", components=moved)
    run, out = draw(tmp_path, tmp_path / "moved.def")
    assert run.returncode != 0
    assert "macro slot A0" in run.stderr
    assert not out.exists()
