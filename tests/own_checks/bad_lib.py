#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_lib.py
# Timing model with the delay tables of one pin moved, for the model checks
# ---------------------------------------------------------------------------

import re
import sys

USAGE = "usage: bad_lib.py IN.lib OUT.lib PIN [DELTA]"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(USAGE)
    source, output, pin = sys.argv[1:4]
    delta = float(sys.argv[4]) if len(sys.argv) == 5 else 1.0
    lines = open(source).read().split("\n")

    # Pin group of PIN
    start = None
    for number, line in enumerate(lines):
        if line.strip() == 'pin("%s") {' % pin:
            start = number
            break
    if start is None:
        sys.exit("pin %s not found in %s" % (pin, source))

    # DELTA ns on every delay value
    depth   = 0
    table   = None
    changed = 0
    for number in range(start, len(lines)):
        line = lines[number]
        stripped = line.strip()
        match = re.match(r"(cell_rise|cell_fall)\b", stripped)
        if match:
            table = match.group(1)
        if table and stripped.startswith("values("):
            values = re.search(r'values\("([^"]*)"\)', stripped).group(1)
            shifted = ",".join("%.5f" % (float(value) + delta) for value in values.split(","))
            lines[number] = line.replace(values, shifted)
            changed += 1
            table = None
        depth += line.count("{") - line.count("}")
        if depth == 0 and number > start:
            break

    if not changed:
        sys.exit("pin %s has no cell_rise or cell_fall table" % pin)
    open(output, "w").write("\n".join(lines))
    print("bad_lib: %d delay tables of %s moved by %+g ns in %s" % (changed, pin, delta, output))


if __name__ == "__main__":
    main()
