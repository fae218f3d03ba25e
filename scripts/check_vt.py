#!/usr/bin/env python3
"""Share of SLVT cells in a gate-level netlist against the specification's limit."""

import re
import sys

LIMIT_PCT = 28.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt.py NETLIST")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"vt: FAIL, cannot read the netlist: {error}")

    # every instance of a kit cell, by its threshold flavour
    flavours = re.findall(r"^\s*\w+_ASAP7_75t_(L|R|SL|SRAM)\s+\S+\s*\(", text, re.M)
    if not flavours:
        sys.exit("vt: FAIL, no ASAP7 cell instance found")
    counts = {name: flavours.count(name) for name in ("L", "R", "SL", "SRAM")}
    total = len(flavours)
    share = 100.0 * counts["SL"] / total
    for name, count in counts.items():
        print(f"vt: {name:4s} {count:7d} {100.0 * count / total:5.1f}%")
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"vt: {verdict}, SLVT {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
