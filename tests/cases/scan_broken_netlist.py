#!/usr/bin/env python3
# usage: scan_broken_netlist.py GOOD.v BAD.v enable|cut
# enable ties the scan enable of one flop mid-way down the netlist low, cut ties its scan input low
import re
import sys

good, bad, mode = sys.argv[1:4]
text = open(good).read()
flops = [match for match in re.finditer(r"^ sg13g2_sdf\w+ (\S+)\s*\((.*?)\);", text, re.M | re.S)]
if not flops:
    sys.exit(f"no scan flop in {good}")
victim = flops[len(flops) // 2]
pin = {"enable": "SCE", "cut": "SCD"}[mode]
body = re.sub(r"\.%s\([^()]*\)" % pin, f".{pin}(1'b0)", victim.group(0), count=1)
if body == victim.group(0):
    sys.exit(f"{victim.group(1)} has no {pin} connection")
open(bad, "w").write(text[:victim.start()] + body + text[victim.end():])
print(f"{bad}: {pin} of {victim.group(1)} tied low")
