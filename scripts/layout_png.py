# ============================================================================
# layout_png.py            Layout picture of a placed or routed block
# ============================================================================

# Run with a Python that has the klayout module, or as klayout -zz -r. The
# inputs come from the environment, because klayout -r passes no arguments.

import os
import re
import subprocess
import sys

try:
    import klayout.db as db
    import klayout.lay as lay
except ImportError:
    import pya as db
    lay = db

LAYOUT   = os.environ.get("LAYOUT_IN", "")
PICTURE  = os.environ.get("LAYOUT_PNG", "build/pwc/reports/layout.png")
WORK_DIR = "build/checks/picture"
WIDTH    = 900
HEIGHT   = 600
MACROS   = ("fakeram_256x64", "fakeregfile_128x64")
LABEL_UM = 4.0

# Layers drawn, by GDS number: cell outlines (235 from a DEF, 100 in a GDS)
# and M3 to M7 with their pins. M1 and M2 carry the rails, which would fill
# the core, and M8 and M9 hold only the power mesh, which LAYOUT_SHOW=grid
# draws alone, with the SRAM labels.
OUTLINES = {235, 100}
SHOW     = os.environ.get("LAYOUT_SHOW", "signal")
SHOWN    = {80, 90} if SHOW == "grid" else OUTLINES | {30, 40, 50, 60, 70}
LABELS   = db.LayerInfo(236, 0)


def fail(message):
    print(f"FAIL  picture: {message}")
    sys.exit(1)


def environment_list(name):
    value = os.environ.get(name, "").split()
    if not value:
        fail(f"{name} is not set (run it from make, which exports flow/settings.mk)")
    return value


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

platform = os.environ.get("PLATFORM_DIR", "")
technology_file = os.path.join(platform, "KLayout", "asap7.lyt")
properties_file = os.path.join(platform, "KLayout", "asap7.lyp")
macro_lefs = environment_list("MACRO_LEFS")
lefs = environment_list("TECH_LEF") + environment_list("CELL_LEFS") + macro_lefs
for path in [LAYOUT, technology_file, properties_file] + lefs:
    if not path or not os.access(path, os.R_OK):
        fail(f"{path or 'LAYOUT_IN'} cannot be read")

# A database is written out as DEF first.
os.makedirs(WORK_DIR, exist_ok=True)
if LAYOUT.endswith(".odb"):
    stem = os.path.splitext(os.path.basename(LAYOUT))[0]
    script = os.path.join(WORK_DIR, f"{stem}_def.tcl")
    layout = os.path.join(WORK_DIR, f"{stem}.def")
    if os.path.exists(layout):
        os.remove(layout)
    with open(script, "w") as handle:
        handle.write(f"read_db {LAYOUT}\nwrite_def {layout}\n")
    try:
        written = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad could not write the DEF ({error})")
    if written.returncode != 0 or not os.path.exists(layout):
        fail(f"openroad could not write the DEF:\n{written.stdout[-2000:]}{written.stderr[-2000:]}")
else:
    layout = LAYOUT

# Macro sizes from their LEFs, for a GDS in which the macros are empty
sizes = {}
for path in macro_lefs:
    with open(path) as handle:
        pattern = r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)"
        for name, width, height in re.findall(pattern, handle.read(), re.M | re.S):
            sizes[name] = (float(width), float(height))

# ----------------------------------------------------------------------------
# Load
# ----------------------------------------------------------------------------

# Every cell of a DEF takes its LEF geometry. By default a cell with a
# FOREIGN statement is looked for in a GDS and left as an empty ghost.
technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
index = view.load_layout(layout, options, True)
cellview = view.cellview(index)
top = cellview.cell
target = cellview.layout()
if top is None or top.bbox().empty():
    fail(f"{layout} has no top cell or an empty one")

# ----------------------------------------------------------------------------
# Macro labels
# ----------------------------------------------------------------------------

label_layer = target.layer(LABELS)
labelled = 0
for instance in top.each_inst():
    cell = instance.cell.name
    if cell not in MACROS:
        continue
    box = instance.bbox()
    if box.empty():
        width, height = sizes[cell]
        box = db.Box(0, 0, int(width / target.dbu), int(height / target.dbu)).transformed(instance.trans)
    name = str(instance.property(1) or cell).replace("\\", "").replace(".u_macro", "").replace("u_", "", 1)
    rotation = db.Trans.R90 if box.height() > box.width() else db.Trans.R0
    text = db.Text(name, db.Trans(rotation, box.center().x, box.center().y))
    text.size = int(LABEL_UM / target.dbu)
    text.halign = db.Text.HAlignCenter
    text.valign = db.Text.VAlignCenter
    top.shapes(label_layer).insert(box)
    top.shapes(label_layer).insert(text)
    labelled += 1
if labelled == 0:
    fail(f"no macro found in {layout}")

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

view.load_layer_props(properties_file)
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current()
    number = node.source_layer
    node.visible = number in SHOWN and node.source_datatype in (0, 251)
    if number in OUTLINES:
        node.frame_color = 0x606060
        node.dither_pattern = 1
    if number == LABELS.layer:
        node.visible = True
        node.frame_color = 0xFF2020
        node.fill_color = 0xFF2020
        node.dither_pattern = 1
        node.width = 2
    layers.next()

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("apply-text-trans", "true")
view.set_config("text-font", "1")
view.max_hier()
view.zoom_fit()

os.makedirs(os.path.dirname(PICTURE) or ".", exist_ok=True)
view.save_image(PICTURE, WIDTH, HEIGHT)
if not os.path.exists(PICTURE) or os.path.getsize(PICTURE) == 0:
    fail(f"no picture written to {PICTURE}")
print(f"PASS  picture: {PICTURE} from {LAYOUT}, {labelled} macros labelled")
