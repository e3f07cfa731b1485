# ============================================================================
# gds.py : GDS of fmb_top with cells, partitions and banks
# ============================================================================

# Run as: klayout -zz -r gds.py -rd design=DEF -rd lefs="LEF ..."
#         -rd layouts="GDS ..." -rd partition=GDS -rd partition_cell=NAME
#         -rd layer_map=MAP -rd output=GDS

import os

import klayout.db as db

lef_files    = [os.path.abspath(path) for path in lefs.split()]
layout_files = [os.path.abspath(path) for path in layouts.split()]

# ----------------------------------------------------------------------------
# Top level from the DEF
# ----------------------------------------------------------------------------

# The LEF paths are absolute, because the reader takes relative ones from the
# DEF's folder and would drop the vias of any LEF that it cannot find.
options = db.LoadLayoutOptions()
config  = options.lefdef_config
config.map_file              = os.path.abspath(layer_map)
config.lef_files             = lef_files
config.read_lef_with_def     = False
config.macro_layout_files    = layout_files
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(os.path.abspath(design), options)

tops = layout.top_cells()
if len(tops) != 1:
    raise RuntimeError(f"gds: expected one top cell, found {len(tops)}")
top = tops[0]

abstract = layout.cell(partition_cell)
if abstract is None:
    raise RuntimeError(f"gds: {top.name} has no cell {partition_cell}")
abstract_box = abstract.bbox()

# ----------------------------------------------------------------------------
# Partition from its own GDS
# ----------------------------------------------------------------------------

# The partition's GDS holds its own copies of the kit's cells and the banks.
# The abstract is set aside first, so that the partition comes in whole
# under its name, while each kit cell that the top already holds is kept
# once and shared.
abstract.name = partition_cell + "_abstract"

# Both DEFs name their generated vias by size alone, and a via of one name
# can differ between them (its metal enclosures). The top's own cells that
# are not the kit's take the top's name first, so that the partition keeps
# its own vias and stays equal to its GDS.
kit_cells = set()
for path in layout_files:
    library = db.Layout()
    library.read(path)
    kit_cells.update(cell.name for cell in library.each_cell())

partition_layout = db.Layout()
partition_layout.read(os.path.abspath(partition))
partition_names = set(cell.name for cell in partition_layout.each_cell())

renamed = 0
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.cell_index() == abstract.cell_index():
        continue
    if cell.name in partition_names and cell.name not in kit_cells:
        cell.name = top.name + "_" + cell.name
        renamed += 1
print(f"gds: {renamed} cells of {top.name} renamed apart from {partition_cell}'s")

partition_options = db.LoadLayoutOptions()
partition_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
layout.read(os.path.abspath(partition), partition_options)

hardened = layout.cell(partition_cell)
if hardened is None or hardened.is_empty():
    raise RuntimeError(f"gds: {partition} holds no cell {partition_cell}")

# Its outline must be the abstract's, or the top's wires miss its pins
if not abstract_box.empty() and hardened.bbox() != abstract_box and not hardened.bbox().contains(abstract_box):
    raise RuntimeError(f"gds: {partition_cell} spans {hardened.bbox()}, its abstract {abstract_box}")

placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = hardened.cell_index()
        placed += 1
if placed == 0:
    raise RuntimeError(f"gds: {top.name} places no {partition_cell}")
layout.delete_cell(abstract.cell_index())

for extra in layout.top_cells():
    if extra.cell_index() != top.cell_index():
        raise RuntimeError(f"gds: cell {extra.name} is placed nowhere")

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A cell that no layout held is left empty by the reader
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.is_empty() and child.child_cells() == 0:
        empty.append(child.name)
if empty:
    raise RuntimeError(f"gds: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:5])}")

layout.write(os.path.abspath(output))
print(f"gds: {top.name} with {placed} x {partition_cell} and {top.child_cells()} cells written to {output}")
