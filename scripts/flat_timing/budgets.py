#!/usr/bin/env python3
"""Hold flat timing's clk_core register arrivals at the slow corner to the clock budgets of
doc/specification.rst (clock tree); a missing or unreadable line fails."""
import re
import sys

PERIOD = 8.696
BUDGETS = [
    # name, bound (ns), source
    ("insertion, latest register", 5.0, "specification, clock budgets"),
    ("spread over both levels", round(0.10 * PERIOD, 3), "specification, clock budgets: 10% of the period"),
    ("middles of the two levels apart", 0.261, "specification, clock budgets: setup uncertainty of clk_core"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: budgets.py FLAT_SLOW_LOG MODE")
    path, mode = sys.argv[1], sys.argv[2]
    pattern = (rf"^flat {re.escape(mode)} slow clk_core registers top (\d+) (-?[0-9.]+) (-?[0-9.]+) "
               r"partitions (\d+) (-?[0-9.]+) (-?[0-9.]+)$")
    try:
        text = open(path).read()
    except OSError as error:
        print(f"clock budgets {mode}: FAIL, {error}")
        return 1
    found = re.findall(pattern, text, re.M)
    if len(found) != 1:
        print(f"clock budgets {mode}: FAIL, {len(found)} register arrival lines at the slow corner in {path}")
        return 1
    top_count, top_low, top_high, port_count, port_low, port_high = found[0]
    top_low, top_high, port_low, port_high = map(float, (top_low, top_high, port_low, port_high))
    if int(top_count) == 0 or int(port_count) == 0 or top_low > top_high or port_low > port_high:
        print(f"clock budgets {mode}: FAIL, unusable register arrivals in {path}")
        return 1
    figures = {
        "insertion, latest register": max(top_high, port_high),
        "spread over both levels": max(top_high, port_high) - min(top_low, port_low),
        "middles of the two levels apart": abs((top_low + top_high) / 2 - (port_low + port_high) / 2),
    }
    print(f"clock budgets {mode} slow: top registers {top_low:.3f} to {top_high:.3f} ns, "
          f"partition registers {port_low:.3f} to {port_high:.3f} ns")
    failed = False
    for name, bound, source in BUDGETS:
        good = figures[name] <= bound
        failed |= not good
        print(f"  {name:34} {figures[name]:7.3f} ns, at most {bound:.3f} ns  {'PASS' if good else 'FAIL'}  ({source})")
    print(f"clock budgets {mode}: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
