# GDS of a routed DEF: the DEF on the platform's layer map, with the cells' layouts merged in.
#
#   klayout -zz -r flow/stream.py -rd def=IN.def -rd gds=OUT.gds -rd lyt=TECH.lyt -rd lefs="TECH.lef CELLS.lef ..."
#           -rd cells="CELLS.gds ..." -rd allow_empty=REGEX

import os
import re
import sys

import pya


def fail(message):
    # KLayout swallows SystemExit, so the exit status is set directly
    print(f"stream: {message}", file=sys.stderr, flush=True)
    sys.stdout.flush()
    os._exit(1)


settings = {name: globals().get(name, "") for name in ("def", "gds", "lyt", "lefs", "cells", "allow_empty")}
missing = [name for name in ("def", "gds", "lyt", "lefs", "cells") if not settings[name]]
if missing:
    fail(f"no value for {', '.join(missing)}")

# LEF paths in the .lyt count from the DEF's folder, so the files are given in full here
technology = pya.Technology()
technology.load(settings["lyt"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = settings["lefs"].split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(settings["def"], options)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f"the DEF gives {len(tops)} top cells")
top_name = tops[0].name

# The LEF views of the cells give way to their layouts; generated vias stay
for cell in layout.each_cell():
    if cell.cell_index() != tops[0].cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in settings["cells"].split():
    layout.read(path)

# Only the design's own tree goes out, without the libraries' unused cells
result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(top_name)
top.copy_tree(layout.cell(top_name))

allowed = re.compile(settings["allow_empty"]) if settings["allow_empty"] else None
empty = sorted(cell.name for cell in result.each_cell()
               if cell.cell_index() != top.cell_index() and (cell.is_empty() or cell.bbox().empty()))
unexpected = [name for name in empty if not (allowed and allowed.fullmatch(name))]
if empty:
    print(f"stream: cells with no layout: {', '.join(empty)}")
if unexpected:
    fail(f"no layout for {', '.join(unexpected)}")

result.write(settings["gds"])
print(f"stream: wrote {settings['gds']} with {result.cells()} cells")
