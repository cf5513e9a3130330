#!/usr/bin/env python3
import re
import sys

# figure, lowest, highest
BOUNDS = [
    ("ingress_per_cycle", 1.0, None),
    ("heap_ops_per_cycle", 0.5, None),
    ("drain_per_cycle", 0.5, None),
    ("deq_latency_max", None, 6),
    ("ring_turns_min", 2.0, None),
]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check.py SIMULATION_LOG")
    try:
        lines = open(sys.argv[1]).read().splitlines()
    except OSError as error:
        print(f"sustained: FAIL, {error}")
        return 1

    figures = {}
    problems = []
    for line in lines:
        if not line.startswith("FIGURE "):
            continue
        match = re.fullmatch(r"FIGURE (\w+) (-?[0-9]+(?:\.[0-9]+)?)", line.strip())
        if not match:
            problems.append(f"unreadable line '{line.strip()}'")
            continue
        name, value = match.groups()
        if name in figures:
            problems.append(f"{name} printed twice")
        figures[name] = value

    # the verdict is the bench's own last word, and an error anywhere fails the run
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS":
        problems.append(f"the bench ended in '{verdicts[-1].strip() if verdicts else 'no verdict'}'")
    errors = [line for line in lines if line.startswith("ERROR ") or line.startswith("%Error")]
    if errors:
        problems.append(f"{len(errors)} error lines, first '{errors[0].strip()}'")

    print(f"{'figure':22} {'bound':>8} {'measured':>9}  verdict")
    for name, lowest, highest in BOUNDS:
        bound = f">= {lowest}" if lowest is not None else f"<= {highest}"
        if name not in figures:
            print(f"{name:22} {bound:>8} {'missing':>9}  FAIL")
            problems.append(f"{name} missing")
            continue
        value = float(figures[name])
        passed = (lowest is None or value >= lowest) and (highest is None or value <= highest)
        print(f"{name:22} {bound:>8} {figures[name]:>9}  {'pass' if passed else 'FAIL'}")
        if not passed:
            problems.append(f"{name} {figures[name]} outside {bound}")

    if problems:
        print("sustained: FAIL, " + "; ".join(problems))
        return 1
    print("sustained: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
