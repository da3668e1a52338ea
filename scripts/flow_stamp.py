#!/usr/bin/env python3
# ==========================================================================
# flow_stamp.py  Content stamps that decide whether a stage reruns
# ==========================================================================
"""Run a flow stage only when the content of its inputs has changed.

Usage:
  flow_stamp.py STAMP [--inputs FILE...] [--settings TEXT...]
                [--outputs FILE...] -- COMMAND...

The stamp is a SHA-256 over the inputs' paths and contents and the settings
text. A stage's stamp is normally among the inputs of the next stage, so a
change reruns every stage after it. Dates are never looked at.
"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(inputs, settings):
    sha = hashlib.sha256()
    # Paths count relative to the working folder, so a checkout elsewhere
    # gives the same stamp.
    for path in sorted(set(os.path.relpath(path) for path in inputs)):
        sha.update(path.encode() + b"\0")
        if os.path.isfile(path):
            with open(path, "rb") as handle:
                sha.update(hashlib.sha256(handle.read()).digest())
        else:
            sha.update(b"missing")
    for text in settings:
        sha.update(b"\0" + text.encode())
    return sha.hexdigest()


def main():
    if "--" not in sys.argv:
        sys.exit("flow_stamp: no command after --")
    split = sys.argv.index("--")
    command = sys.argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    args = parser.parse_args(sys.argv[1:split])

    stage = os.path.basename(args.stamp)
    wanted = digest(args.inputs, args.settings)
    previous = None
    if os.path.isfile(args.stamp):
        with open(args.stamp) as handle:
            previous = handle.read().split()[0]
    outputs_present = all(os.path.exists(path) for path in args.outputs)
    if previous == wanted and outputs_present:
        print(f"flow_stamp: {stage} unchanged ({wanted[:12]}), skipped")
        return 0

    # Drop the old stamp first, so that an interrupted run is redone
    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    reason = "no stamp" if previous is None else \
        ("inputs changed" if previous != wanted else "outputs missing")
    print(f"flow_stamp: {stage} runs ({reason})", flush=True)
    start = time.time()
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"flow_stamp: {stage} left no {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(f"{wanted} {time.time() - start:.0f}s\n")
    print(f"flow_stamp: {stage} done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
