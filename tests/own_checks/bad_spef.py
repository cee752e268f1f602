#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_spef.py
# SPEF with one heavier net for the timing checks
# ---------------------------------------------------------------------------

import sys

USAGE = "usage: bad_spef.py IN.spef OUT.spef NET [FACTOR]"


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(USAGE)
    source, output, net = sys.argv[1:4]
    factor = float(sys.argv[4]) if len(sys.argv) == 5 else 30.0

    # Net capacitances times FACTOR
    names   = {}
    found   = False
    current = False
    in_cap  = False
    section = None
    with open(source) as handle, open(output, "w") as result:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["*NAME_MAP"]:
                section = "map"
            elif section == "map" and len(fields) == 2 and fields[0].startswith("*"):
                names[fields[1]] = fields[0]
            if fields[:1] == ["*D_NET"]:
                section = None
                current = fields[1] in (net, names.get(net))
                if current:
                    found = True
                    line = "*D_NET %s %g\n" % (fields[1], float(fields[2]) * factor)
                    result.write(line)
                    in_cap = False
                    continue
            elif fields[:1] == ["*CAP"]:
                in_cap = found and current
            elif fields[:1] in (["*RES"], ["*END"], ["*CONN"]):
                in_cap = False
            elif fields and found and current and in_cap and len(fields) == 3:
                line = "%s %s %g\n" % (fields[0], fields[1], float(fields[2]) * factor)
            result.write(line)

    if not found:
        sys.exit("net %s not found in %s" % (net, source))
    print("bad_spef: capacitance of %s scaled by %g in %s" % (net, factor, output))


if __name__ == "__main__":
    main()
