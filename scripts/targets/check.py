#!/usr/bin/env python3
"""Hold the measured figures to their targets; any missing or unreadable input fails."""
import json
import re
import sys

TARGETS = [
    # name, low, high, source
    ("sch_port utilization", 0.0, 0.70, "floorplan ceiling, doc/specification.rst"),
    ("mirabelle_sch utilization", 0.0, 0.70, "floorplan ceiling, doc/specification.rst"),
    ("deq_latency_max", 0, 6, "requirements, dequeue latency"),
    ("heap_ops_per_cycle", 0.5, None, "specification, heap issue rate"),
    ("drain_per_cycle", 0.5, None, "specification, drain rate"),
    ("ingress_per_cycle", 1.0, None, "specification, ingress rate"),
]


def read_level(path, level, figures, notes):
    text = open(path).read()
    match = re.search(r"^figure utilization ([0-9.]+)$", text, re.M)
    if not match:
        raise ValueError(f"{path}: no utilization line")
    figures[f"{level} utilization"] = float(match.group(1))
    basis = re.search(r"^figure parasitics (extracted|estimated)$", text, re.M)
    if basis:
        notes.append(f"{level}: clock arrivals on {'sign-off' if basis.group(1) == 'extracted' else 'placement'}"
                     f" parasitics")
    if re.search(r"^figure clock_tree none$", text, re.M):
        notes.append(f"{level}: the database has no clock tree")
        return None
    match = re.search(r"^figure register_insertion (\d+) ([0-9.]+) ([0-9.]+)$", text, re.M)
    if not match:
        raise ValueError(f"{path}: no register insertion line")
    low, high = float(match.group(2)), float(match.group(3))
    figures[f"{level} insertion min (ns)"] = low
    figures[f"{level} insertion max (ns)"] = high
    pins = [float(value) for value in re.findall(r"^figure partition_pin \S+ ([0-9.]+)$", text, re.M)]
    if re.search(r"^figure partition_pin \S+ none$", text, re.M):
        raise ValueError(f"{path}: a partition clock pin without an arrival")
    return (low, high, pins)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check.py PORT_MEASURE TOP_MEASURE BENCH_REPORT_JSON")
    figures = {}
    notes = []
    port = read_level(sys.argv[1], "sch_port", figures, notes)
    top = read_level(sys.argv[2], "mirabelle_sch", figures, notes)
    report = json.load(open(sys.argv[3]))
    bench = report["figures"]
    for name in ("deq_latency_max", "heap_ops_per_cycle", "drain_per_cycle", "ingress_per_cycle"):
        figures[name] = float(bench[f"bench_{name}"])
    if port and top:
        # the top tree's mean delay to the four partition pins, reported; the middles of the two
        # levels' register arrivals are held to their budget in flat timing (budgets.py), since
        # this level-by-level sum counted the partition SDC's driving cell on top of the top's own
        # driver of the pin: in run 23 it put a partition register at 4.835 ns, where flat timing
        # read no register after 4.652 ns
        if len(top[2]) != 4:
            raise ValueError(f"{sys.argv[2]}: {len(top[2])} partition clock pins, not 4")
        figures["mirabelle_sch partition pin delay (ns)"] = sum(top[2]) / len(top[2])

    failed = False
    print(f"{'target':42} {'bound':>14} {'measured':>10}  verdict")
    for name, low, high, source in TARGETS:
        bound = f"{low if low is not None else ''}..{high if high is not None else ''}"
        if name not in figures:
            print(f"{name:42} {bound:>14} {'missing':>10}  FAIL ({source})")
            failed = True
            continue
        value = figures[name]
        good = (low is None or value >= low) and (high is None or value <= high)
        failed |= not good
        print(f"{name:42} {bound:>14} {value:>10.3f}  {'PASS' if good else 'FAIL'}")
    for name in sorted(figures):
        if name.endswith("(ns)"):
            print(f"{name:42} {'reported':>14} {figures[name]:>10.3f}")
    for note in notes:
        print(f"note: {note}")
    print("TARGETS FAIL" if failed else "TARGETS PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
