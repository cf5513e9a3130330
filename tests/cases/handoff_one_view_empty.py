#!/usr/bin/env python3
# usage: handoff_one_view_empty.py FOLDER
# writes a delivery with every view and its source, and the fast SPEF of the partition empty
import pathlib
import shutil
import sys

folder = pathlib.Path(sys.argv[1])
shutil.rmtree(folder, ignore_errors=True)
names = []
for level in ("sch_port", "mirabelle_sch"):
    (folder / level).mkdir(parents=True)
    for view in (".gds", ".lef", "_slow.lib", "_fast.lib", ".v", "_power.v",
                 "_slow.spef", "_fast.spef", "_func.sdc", "_shift.sdc"):
        name = f"{level}/{level}{view}"
        (folder / name).write_text("" if name == "sch_port/sch_port_fast.spef" else "view\n")
        names.append(f"{name}\ttest input\n")
(folder / "sources.tsv").write_text("".join(names))
print(f"{folder}: every view written, sch_port/sch_port_fast.spef empty")
