#!/usr/bin/env python3
"""Layout picture of a database for the README."""

import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("odb")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--lef", nargs="*", default=[])
args = parser.parse_args()

platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Write the database out as DEF
work = tempfile.mkdtemp(prefix="layout_picture_")
def_path = os.path.join(work, "layout.def")
script = os.path.join(work, "write_def.tcl")
with open(script, "w") as handle:
    handle.write(f"read_db {args.odb}\nwrite_def {def_path}\nexit\n")
print(f"layout_picture: writing DEF of {args.odb}")
subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script], check=True, stdout=subprocess.DEVNULL)

# Read it with the platform's LEFs
options = db.LoadLayoutOptions()
config = options.lefdef_config
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef")] + args.lef
config.lef_files = lefs
config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_path, options)

# Draw it with the platform's layer colours
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.max_hier()

# Show cell outlines, pins on M1 and the M5 and M6 straps
view.set_config("cell-box-visible", "true")
view.set_config("cell-box-color", "#606060")
solid = {"M1": "#1f4e9c", "M4": "#2e8b57", "M5": "#c08000", "M6": "#b22222"}
for layer in view.each_layer():
    name = layer.source_name if hasattr(layer, "source_name") else ""
    label = layer.name or ""
    key = next((metal for metal in solid if label.startswith(metal) or name.startswith(metal)), None)
    layer.visible = key is not None
    if key:
        layer.fill_color = int(solid[key][1:], 16)
        layer.frame_color = int(solid[key][1:], 16)
        layer.dither_pattern = 1
view.zoom_fit()
box = layout.top_cell().dbbox()
height = max(1, int(args.width * box.height() / box.width()))
view.save_image(args.png, args.width, height)
print(f"layout_picture: wrote {args.png} ({args.width} x {height})")
sys.exit(0)
