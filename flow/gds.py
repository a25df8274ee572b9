import os
import re
import sys
import tempfile

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ.get("BUILD", "build/flow")
top_name = os.environ.get("TOP", "rxfft")
def_file = os.environ.get("GDS_DEF", f"{build}/6_final.def")
gds_file = os.environ.get("GDS_OUT", f"{build}/6_final.gds")
vt_tags = [vt.replace("VT", "") for vt in os.environ.get("VT_LIST", "LVT RVT SLVT").split()]

# The platform ships no layout for its fakerams, and its own flow lets them stay empty cells
# (GDS_ALLOW_EMPTY). Sign-off then takes them as black boxes.
empty_allowed = re.compile(r"fakeram.*")

# LIBRARIES
lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in vt_tags]
lef_files += [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_128x64", "fakeram7_256x32")]
gds_files = [f"{platform}/gds/asap7sc7p5t_28_{tag}_220121a.gds" for tag in vt_tags]
for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        sys.exit(f"ERROR: {path} not found")

# READ DEF
# The .lyt names its technology LEF relative to the DEF's folder, so a DEF anywhere else
# loses every LEF via with only a warning. The LEFs are given here by absolute path, and
# no LEF that happens to lie beside the DEF is read.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.paths_relative_to_cwd = True

# KLayout prints a via that it can't resolve as a warning and goes on without it, so its
# messages are caught and such a loss is an error.
layout = db.Layout()
sys.stdout.flush()
saved_stdout = os.dup(1)
with tempfile.TemporaryFile(mode="w+") as reader_log:
    os.dup2(reader_log.fileno(), 1)
    try:
        layout.read(def_file, options)
    finally:
        os.dup2(saved_stdout, 1)
    reader_log.seek(0)
    reader_messages = reader_log.read()
print(reader_messages, end="")
lost = re.findall(r"^.*(?:Invalid via name|Cannot determine routing layers|Macro not found).*$", reader_messages, re.M)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"ERROR: {def_file} has no cell {top_name}")

# MERGE CELL LAYOUTS
# The DEF reader draws each master from its LEF. Those drawings are cleared so that the
# cells' own layouts replace them, and only the via cells keep theirs.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top_name)
merged_top.copy_tree(top)

# CHECKS
errors = len(lost)
for line in lost[:20]:
    print(f"ERROR: {line.removeprefix('Warning: ')}")
if len(lost) > 20:
    print(f"ERROR: {len(lost) - 20} more shapes or cells lost in the DEF reader")
library_cells = []
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
    if cell.name.startswith("VIA_"):
        continue
    library_cells.append(cell.cell_index())
    if cell.is_empty():
        if empty_allowed.fullmatch(cell.name):
            print(f"NOTE: {cell.name} has no layout and stays an empty cell")
        else:
            print(f"ERROR: {cell.name} is missing from the cell layouts")
            errors += 1

# Vias are counted in the top cell and the via cells only, since the cells' own layouts
# carry V0 and V1 shapes too.
via_shapes = {}
for layer in merged.layer_indexes():
    info = merged.get_info(layer)
    if not re.fullmatch(r"V[1-9]", info.name or ""):
        continue
    shapes = merged.begin_shapes(merged_top, layer)
    shapes.unselect_cells(library_cells)
    count = sum(1 for _ in shapes.each())
    via_shapes[info.name] = via_shapes.get(info.name, 0) + count
print("via shapes: " + " ".join(f"{name} {via_shapes[name]}" for name in sorted(via_shapes)))
if sum(via_shapes.values()) == 0:
    print(f"ERROR: {def_file} gave no via shapes")
    errors += 1

instances = sum(1 for _ in merged_top.each_inst())
print(f"{top_name}: {instances} instances, {merged.cells() - 1} cells below the top")
if errors:
    sys.exit(f"{errors} errors, {gds_file} not written")

os.makedirs(os.path.dirname(os.path.abspath(gds_file)), exist_ok=True)
merged.write(gds_file)
print(f"wrote {gds_file}")
