# Read back the GDS

import collections
import re
import sys

import klayout.db as db

views = sys.argv[1]
design = sys.argv[2] if len(sys.argv) > 2 else "elche_pni"
failures = 0


def check(passed, text):
    global failures
    print(f"views: {'pass' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


# Read the abstract's size and pins
size = None
pins = set()
with open(f"{views}/{design}.lef") as lef:
    for line in lef:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pins.add(match.group(1))
if size is None:
    sys.exit(f"views: {design}.lef has no SIZE")

# Count the DEF's components by master
components = collections.Counter()
with open(f"{views}/{design}.def") as def_file:
    inside = False
    for line in def_file:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                components[match.group(1)] += 1

# Read the stream
layout = db.Layout()
layout.read(f"{views}/{design}.gds")
tops = [cell.name for cell in layout.top_cells()]
check(tops == [design], f"one top cell, {', '.join(tops)}")
top = layout.cell(design)
if top is None:
    sys.exit(1)

# Compare the outline with the abstract
box = top.dbbox()
check(abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 and abs(box.width() - size[0]) < 1e-3
      and abs(box.height() - size[1]) < 1e-3,
      f"outline {box.width():.3f} x {box.height():.3f} um matches the abstract {size[0]:.3f} x {size[1]:.3f}")

# Compare the instances of the DEF's masters; the other cells of the stream are vias
instances = collections.Counter(instance.cell.name for instance in top.each_inst()
                                if instance.cell.name in components)
check(instances == components,
      f"{sum(instances.values())} instances of {len(instances)} masters, as in the DEF")

# Check a label for every pin of the abstract
labels = set()
for index in layout.layer_indexes():
    for shape in top.shapes(index).each(db.Shapes.STexts):
        labels.add(shape.text_string)
missing = sorted(pins - labels)
check(not missing, f"a label on each of the {len(pins)} pins" + (f", not {', '.join(missing[:10])}" if missing else ""))

# Note the memories, whose kit views have no layout
for name in sorted(instances):
    if name.startswith("fakeram"):
        cell = layout.cell(name)
        state = "an empty cell, as the kit ships no layout" if cell.is_empty() else "with layout"
        print(f"views: {instances[name]} x {name}, {state}")

if failures:
    sys.exit(f"views: {failures} checks of the GDS failed")
print("views: GDS read back")
