# GDS merge

import re
import sys
from pathlib import Path

import pya

# Pin, drawing and label purposes of the kit's metal layers
PIN_DATATYPE = 2
LABEL_DATATYPE = 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

def_path = Path(globals()["def"]).resolve()
gds_path = Path(globals()["gds"]).resolve()
platform = Path(globals()["platform"])
kit = Path(globals()["kit"])


def fail(message):
    print(f"gds: {message}")
    sys.exit(1)


def view(kind, name):
    """A view from the platform if it has one, else from the kit."""
    found = platform / kind / name
    if found.exists():
        return found
    folder = "sg13g2_sram" if name.startswith("RM_") else "sg13g2_stdcell"
    found = kit / folder / kind / name
    if not found.exists():
        fail(f"no {kind} view {name}")
    return found


# Find the memories that the DEF places
text = def_path.read_text()
components = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
memories = sorted(set(re.findall(r"^\s*-\s+\S+\s+(RM_IHPSG13_\w+)", components, re.M)))
print(f"gds: {len(memories)} kinds of memory: {' '.join(memories)}")

# Read the DEF with the platform's layer map
# Every LEF is named with its full path, since the technology would look for
# them next to the DEF.
technology = pya.Technology()
technology.load(str(platform / "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = str(platform / "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = [str(view("lef", "sg13g2_tech.lef")), str(view("lef", "sg13g2_stdcell.lef"))] + [
    str(view("lef", f"{memory}.lef")) for memory in memories
]

layout = pya.Layout()
layout.read(str(def_path), options)
top = layout.top_cell()
print(f"gds: read {def_path.name}, top cell {top.name}")

# Empty the cells that the LEFs drew
# Their outlines, pins and obstructions give way to the kit's own layouts.
# Via cells come from the DEF and stay.
placed = set()
for instance in top.each_inst():
    placed.add(instance.cell.name)
for name in placed:
    cell = layout.cell(name)
    if not name.startswith("VIA_"):
        cell.clear()

# Merge the kit's cell and memory layouts
gds_options = pya.LoadLayoutOptions()
gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
sources = [view("gds", "sg13g2_stdcell.gds")] + [view("gds", f"{memory}.gds") for memory in memories]
for source in sources:
    layout.read(str(source), gds_options)
    print(f"gds: merged {source}")

# Drop the library cells that the design doesn't place
for cell in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    layout.prune_cell(cell.cell_index(), -1)

# Check that every placed cell has a layout now
empty = sorted(name for name in placed if not name.startswith("VIA_") and layout.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} placed cells have no layout: {' '.join(empty[:10])}")

# Check the top-level pins
# Sign-off reads a port from its pin shape and the label on it, so every
# label needs a pin shape under it on the same metal.
labels = 0
unpinned = []
for metal, number in METALS.items():
    label_layer = layout.find_layer(number, LABEL_DATATYPE)
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if label_layer is None:
        continue
    pins = pya.Region(top.shapes(pin_layer)) if pin_layer is not None else pya.Region()
    for shape in top.shapes(label_layer).each():
        if not shape.is_text():
            continue
        labels += 1
        spot = shape.text.trans.disp
        if not pins.interacting(pya.Region(pya.Box(spot.x - 1, spot.y - 1, spot.x + 1, spot.y + 1))).count():
            unpinned.append(f"{shape.text.string} on {metal}")
if unpinned:
    fail(f"{len(unpinned)} labels lie on no pin shape: {' '.join(unpinned[:10])}")
print(f"gds: {labels} port labels, each on a pin shape")

layout.write(str(gds_path))
print(f"gds: wrote {gds_path}")
