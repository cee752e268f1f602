#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# bad_sdf.py
# SDF with slow direct reset nets for the reset order check
# ---------------------------------------------------------------------------
#
# Reads a session table of scripts/reset_order.tcl and writes an SDF that
# gives the net from the reset net's driver to each meeting cell's direct
# input DELAY ns at every corner.

import re
import sys

USAGE = "usage: bad_sdf.py TABLE OUT.sdf DELAY"


def sdf_name(name):
    # SDF escapes the characters that a hierarchical name may hold
    return re.sub(r"([\[\]\.\$\\])", r"\\\1", name)


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    table, output, delay = sys.argv[1], sys.argv[2], float(sys.argv[3])
    arcs = set()
    for line in open(table):
        fields = line.split()
        if not fields:
            continue
        if fields[0] != "lead" or len(fields) != 8:
            sys.exit("unparsed line in %s: %s" % (table, line.rstrip()))
        arcs.add((fields[2], fields[4]))
    if not arcs:
        sys.exit("no lead in %s" % table)
    value = "(%g:%g:%g)" % (delay, delay, delay)
    with open(output, "w") as result:
        result.write('(DELAYFILE\n  (SDFVERSION "3.0")\n  (DESIGN "fdmt_top")\n  (TIMESCALE 1ns)\n')
        result.write('  (CELL (CELLTYPE "fdmt_top") (INSTANCE)\n    (DELAY (ABSOLUTE\n')
        for source, target in sorted(arcs):
            result.write("      (INTERCONNECT %s %s %s %s)\n" % (sdf_name(source), sdf_name(target), value, value))
        result.write("    ))\n  )\n)\n")
    print("bad_sdf: %d reset nets given %g ns in %s" % (len(arcs), delay, output))


if __name__ == "__main__":
    main()
