#!/usr/bin/env python3
# usage: four_state_unreset.py RTL_DIR COPY_DIR
# copies the RTL with the reset of the credit counter behind deq_req_ready removed
import pathlib
import shutil
import sys

source, copy = map(pathlib.Path, sys.argv[1:3])
shutil.rmtree(copy, ignore_errors=True)
shutil.copytree(source, copy)

# The counter feeds its own next value, so it stays unknown without a reset. The ready
# flop itself would not do, because it clears at its first clock edge.
target = copy / "sch_deq_edge.v"
reset = "            available <= 9'd0;\n"
text = target.read_text()
if text.count(reset) != 1:
    sys.exit(f"{target}: reset of available found {text.count(reset)} times, expected once")
target.write_text(text.replace(reset, ""))
print(f"{target}: reset of available removed")
