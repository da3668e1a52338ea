#!/usr/bin/env python3
# ==========================================================================
# ideal_slice_view.py  Slice timing view without clock tree paths
# ==========================================================================

# The placed slice has no clock tree yet, so the clock tree path in its
# view is the delay of one unbuffered clock net. The top's timer takes that
# path off every setup, hold and clock-to-output arc while its own clocks
# are ideal, so the copy written here leaves the path out until the slice
# is built with its tree.

import re
import sys


def strip(text):
    """Remove every timing() group whose type is a clock tree path."""
    kept = []
    position = 0
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", text):
        start = match.start()
        if start < position:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        group = text[start:end + 1]
        if re.search(r"timing_type\s*:\s*(min|max)_clock_tree_path", group):
            line_start = text.rfind("\n", 0, start) + 1
            kept.append(text[position:line_start])
            position = end + 1
            if text[position:position + 1] == "\n":
                position += 1
    kept.append(text[position:])
    return "".join(kept)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ideal_slice_view.py VIEW.lib COPY.lib")
    with open(sys.argv[1]) as stream:
        text = stream.read()
    result = strip(text)
    removed = text.count("_clock_tree_path") - result.count("_clock_tree_path")
    with open(sys.argv[2], "w") as stream:
        stream.write(result)
    print(f"ideal_slice_view: {sys.argv[2]} without {removed} clock tree paths")


main()
