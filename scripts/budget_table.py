#!/usr/bin/env python3
# ==========================================================================
# budget_table.py  Slice budgets with the flat run's worst figure a group
# ==========================================================================
"""Print the slice budget table of the specification (section 8.5).

Usage: budget_table.py [FLAT_DIR]      (default build/flat)

Reads FLAT_DIR/ss/budgets_ss.txt and FLAT_DIR/ff/budgets_ff.txt, which
make flat writes for every slice copy, and prints one RST row for each port
group and direction: its side and layer, its budget, and the worst slack
over the eight copies at SS and FF for the max and the min check, with the
copy that gave it. A missing file or an unparsed line is an error.
"""

import os
import sys

# Side and layer of each group in the slice abstract
PLACES = {
    "core_data*": "north, M5", "core_tag*": "north, M5", "core_valid": "north, M5",
    "core_ready": "north, M5", "seam_in_*": "east, M4", "stat_out_*": "east, M4",
    "seam_out_*": "west, M4", "stat_in_*": "west, M4", "cfg_*": "south, M5",
    "rel_*": "south, M5", "ret_*": "south, M5", "sb_*": "south, M5",
    "rst_n": "south, M5", "scan_in*": "south, M5", "scan_out*": "south, M5",
}


def read(path):
    rows = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("copy"):
        sys.exit("budget_table: no header in %s" % path)
    for line in lines[1:]:
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 8:
            sys.exit("budget_table: unparsed line in %s: %s" % (path, line))
        copy, group, direction, check, delay, limit, slack, pin = fields
        key = (group, direction, check)
        value = (float(slack), int(copy), float(limit))
        if key not in rows or value[0] < rows[key][0]:
            rows[key] = value
    return rows


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "build/flat"
    ss = read(os.path.join(folder, "ss", "budgets_ss.txt"))
    ff = read(os.path.join(folder, "ff", "budgets_ff.txt"))
    groups = sorted({(group, direction) for group, direction, _ in ss})
    head = ("=" * 16, "=" * 10, "=" * 3, "=" * 9, "=" * 9, "=" * 15, "=" * 15, "=" * 15, "=" * 15)
    print("  ".join(head))
    print("  ".join(("%-16s" % "Ports", "%-10s" % "Side", "Dir", "%-9s" % "Max (ns)",
                     "%-9s" % "Min (ns)", "%-15s" % "SS max, copy", "%-15s" % "SS min, copy",
                     "%-15s" % "FF max, copy", "%-15s" % "FF min, copy")))
    print("  ".join(head))
    for group, direction in groups:
        cells = []
        budgets = []
        for check in ("max", "min"):
            if (group, direction, check) not in ss:
                sys.exit("budget_table: %s %s %s missing at SS" % (group, direction, check))
            limit = ss[(group, direction, check)][2]
            # An input's limits are its budgets (the latest and earliest
            # arrival at the pin); an output's max limit is the period less
            # its budget, and its min limit is its budget.
            if direction == "out" and check == "max":
                budgets.append("%.2f" % ((1000.0 - limit) / 1000.0))
            else:
                budgets.append("%.2f" % (limit / 1000.0))
        for table in (ss, ff):
            for check in ("max", "min"):
                if (group, direction, check) not in table:
                    sys.exit("budget_table: %s %s %s missing" % (group, direction, check))
                slack, copy, _ = table[(group, direction, check)]
                cells.append("%+.1f, %d" % (slack, copy))
        print("  ".join(("%-16s" % ("``%s``" % group),
                         "%-10s" % PLACES.get(group, "?"), "%-3s" % direction,
                         "%-9s" % budgets[0], "%-9s" % budgets[1]) + tuple("%-15s" % c for c in cells)))
    print("  ".join(head))


if __name__ == "__main__":
    main()
