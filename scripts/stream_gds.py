# GDS stream-out

import pya

def_path = globals().get("def_file")
gds_path = globals().get("gds")
tech_path = globals().get("tech")
lef_paths = [path for path in globals().get("lefs", "").split(",") if path]
cell_gds_paths = [path for path in globals().get("cell_gds", "").split(",") if path]
if not (def_path and gds_path and tech_path and lef_paths and cell_gds_paths):
    raise SystemExit("stream_gds: give -rd def_file=DEF -rd gds=GDS -rd tech=LYT -rd lefs=A,B -rd cell_gds=C,D")

# Read the DEF with the kit's layer map
# The LEF files are given with full paths, because the technology file
# resolves its own LEF names from the DEF's folder and a miss there only
# drops the vias with a warning.
technology = pya.Technology()
technology.load(tech_path)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_paths
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
print(f"stream_gds: reading {def_path}")
layout.read(def_path, options)
top_cells = layout.top_cells()
if len(top_cells) != 1:
    raise SystemExit(f"stream_gds: {len(top_cells)} top cells in {def_path}")
top = top_cells[0]
top_name = top.name

# Empty the LEF abstracts, keeping the vias the DEF reader made
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill them from the kit's GDS
for path in cell_gds_paths:
    print(f"stream_gds: merging {path}")
    layout.read(path)

# Keep only the design's tree
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(layout.cell(top_name))

# Stop on any cell without layout
empty = sorted(cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != top_name)
for name in empty:
    print(f"stream_gds: ERROR cell {name} has no layout")
orphans = sorted(cell.name for cell in result.each_cell() if cell.name != top_name and cell.parent_cells() == 0)
for name in orphans:
    print(f"stream_gds: ERROR cell {name} is not placed under {top_name}")
if empty or orphans:
    raise SystemExit(f"stream_gds: {len(empty)} empty and {len(orphans)} orphan cells")

result.write(gds_path)
print(f"stream_gds: wrote {gds_path} with {result.cells()} cells")
