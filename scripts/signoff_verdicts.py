#!/usr/bin/env python3
# ==========================================================================
# signoff_verdicts.py  Verdict of each step of make signoff
# ==========================================================================

import os
import re
import sys

STEPS = [
    ("slice_build", "make slice-final", "rc"),
    ("slice_views", "make slice-abstract", "rc"),
    ("top_build", "make top-final", "rc"),
    ("slice_signoff", "signoff run signoff/frw_slice.toml --record", "signoff"),
    ("top_signoff", "signoff run signoff/frw_top.toml --record", "signoff"),
    ("flat", "make flat", "flat"),
    ("targets", "make targets", "targets"),
]


def read(path, default=""):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError:
        return default


# Only SIGNOFF PASS is sign-off; OPEN ends with status 0 and still fails here
def judge(kind, status, log):
    if kind == "signoff":
        lines = [match.group(0) for match in re.finditer(r"^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b.*$", log, re.M)]
        if not lines:
            return False, "no SIGNOFF line"
        return lines[-1].startswith("SIGNOFF PASS") and status == "0", lines[-1]
    if kind == "flat":
        rows = [line.split() for line in log.splitlines()
                if re.match(r"^(func|shift)\s+(ss|ff)\s+(setup|hold)\s", line)]
        if len(rows) != 8:
            return False, "%d of the 8 mode, corner and check rows" % len(rows)
        return status == "0" and {row[-2] for row in rows} == {"PASS"}, \
            ", ".join("%s %s %s %s" % (row[0], row[1], row[2], row[-2]) for row in rows)
    if kind == "targets":
        lines = re.findall(r"^\d+ passed, \d+ failed$", log, re.M)
        if not lines:
            return False, "no closing line"
        return status == "0" and lines[-1].endswith(" 0 failed"), lines[-1]
    return status == "0", "exit status %s" % (status or "missing")


def main():
    folder = sys.argv[1]
    passed = 0
    failed = 0

    # The checkout
    commit = read(os.path.join(folder, "commit")).strip() or "unknown"
    changes = [line for line in read(os.path.join(folder, "changes")).splitlines() if line.strip()]
    clean = commit != "unknown" and not changes
    state = "clean" if clean else "%d paths differ (git status --porcelain)" % len(changes)
    print("%s  %-14s %s at commit %s" % ("PASS" if clean else "FAIL", "checkout", state, commit))
    passed += clean
    failed += not clean

    total = 0
    for step, command, kind in STEPS:
        status = read(os.path.join(folder, step + ".rc")).strip()
        log = read(os.path.join(folder, step + ".log"))
        seconds = read(os.path.join(folder, step + ".seconds")).strip()
        total += int(seconds or 0)
        good, text = judge(kind, status, log)
        if log.startswith("not run"):
            good, text = False, log.strip()
        took = "%5d min" % round(int(seconds) / 60.0) if seconds else "    - min"
        print("%s  %-14s %s  %-46s %s" % ("PASS" if good else "FAIL", step, took, command, text))
        passed += good
        failed += not good
    # Steps run side by side, so the wall time is read from the run's own
    # start and end stamps; the steps' sum stays for comparison.
    start = read(os.path.join(folder, "start")).strip()
    end = read(os.path.join(folder, "end")).strip()
    if start and end:
        print("whole run %d min wall time (%d min of steps)" % (round((int(end) - int(start)) / 60.0),
                                                            round(total / 60.0)))
    else:
        print("whole run %d min of steps (no wall time stamps)" % round(total / 60.0))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
