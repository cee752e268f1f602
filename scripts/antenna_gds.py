#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# antenna_gds.py
# Antenna ratios of a GDS with each diode counted from the layer that joins it
# ---------------------------------------------------------------------------
#
# The kit's antenna deck takes a gate as protected whenever any diffusion of
# over 0.16 um2 is on its net, whatever metal joins the two. In the process a
# gate is protected only from the metal layer at which its diode joins it, so
# charge collected on the lower layers is not drained. A net that crosses a
# hardened block's edge (a tile input wired on Metal2 at the top and joined to
# its driver only through a higher layer) can break the rule in the GDS while
# the deck and the database's antenna check pass.
#
# This check runs a copy of the kit's deck, written at run time into the work
# folder, with three changes:
#   - every gate is taken as without a diode (limits of Ant.b and Ant.d);
#   - for each layer, a gate's net that already holds a diode at that layer's
#     connectivity adds nothing to its ratio.
#   - the deck's own folder is named, since the copy lies elsewhere.
# Each substitution must match exactly once, or the check fails.
#
# The copy's markers carry the deck's ratios. A marker of Ant.b or Ant.d
# (metal over 200, vias over 20 times the gate area) fails the check when its
# ratio is over 1.1 times the limit: the sign-off command's notes on closing
# (IHP SG13G2) give a ratio of up to 220 against 200 as one that may stand
# under this copy, which counts each diode only from the layer that joins it.
# Those within the margin are printed and counted. Any marker of another
# antenna rule, or one whose ratio cannot be read, fails.
#
# usage: antenna_gds.py --gds FILE --top CELL --work DIR [--threads N]
#                       [--timeout S] [--label NAME]

import argparse
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

RULE_DECKS = "libs.tech/klayout/tech/drc/rule_decks"

# (text in the kit's deck, text in the copy)
SUBSTITUTIONS = [
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"",
     "\"put('has_diode', 0)\""),
    ("{ var => eval(layer.to_s) },",
     "{ \"d\" => diode, var => eval(layer.to_s) },"),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    ("  script_dir = File.expand_path(File.dirname(__FILE__))\n  $drc_json_default",
     "  script_dir = '%(decks)s'\n  $drc_json_default"),
]

# The deck's last message; a log without it is a run that did not finish
DONE_TEXT = "Executing rule Ant.i"

# Markers printed for each rule, worst first
SHOWN = 5

# Limits of the rules judged with a margin, and the margin
LIMITS = {"Ant.b": 200.0, "Ant.d": 20.0}
MARGIN = 1.1


class CheckError(Exception):
    pass


def write_deck(work):
    """Copy of the kit's antenna deck with the substitutions."""
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    decks = os.path.join(pdk_root, "ihp-sg13g2", RULE_DECKS)
    source = os.path.join(decks, "antenna.drc")
    if not os.path.isfile(source):
        raise CheckError("the kit's antenna deck %s is missing" % source)
    text = open(source).read()
    for old, new in SUBSTITUTIONS:
        count = text.count(old)
        if count != 1:
            raise CheckError("the kit's antenna deck holds %r %d times, expected once" % (old, count))
        text = text.replace(old, new % {"decks": decks} if "%(decks)s" in new else new)
    deck = os.path.join(work, "antenna_strict.drc")
    with open(deck, "w") as handle:
        handle.write(text)
    return deck


# Per-layer ratio names of the deck, in the order in which it adds them up
METAL_RATIOS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"),
                ("Metal5", "m5"), ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIA_RATIOS   = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"),
                ("TopVia1", "tv1"), ("TopVia2", "tv2")]


def marker_ratio(rule, values):
    """Cumulative ratio of a marker of Ant.b/d/e/f, or None for other rules."""
    if "_" not in rule:
        return None
    layer = rule.split("_", 1)[1]
    for steps in (METAL_RATIOS, VIA_RATIOS):
        names = [name for name, _ in steps]
        if layer in names:
            total = 0.0
            for name, short in steps[:names.index(layer) + 1]:
                total += values.get("%s_ratio" % short, 0.0)
            return total
    return None


def read_report(report):
    """Markers of each category of a KLayout report database."""
    if not os.path.isfile(report):
        raise CheckError("no report %s" % report)
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        raise CheckError("report %s cannot be read: %s" % (report, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise CheckError("report %s has no categories or items section" % report)
    markers = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name is None:
            raise CheckError("report %s has a category without a name" % report)
        markers[name.strip("'")] = []
    for item in items.findall("item"):
        name = item.findtext("category")
        if name is None:
            raise CheckError("report %s has an item without a category" % report)
        name = name.strip("'")
        shape = ""
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            if text.startswith("[#") and "] float: " in text:
                key, number = text[2:].split("] float: ", 1)
                values[key] = float(number)
            elif not shape:
                shape = text
        markers.setdefault(name, []).append((marker_ratio(name, values), shape))
    return markers
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3 * 3600)
    parser.add_argument("--label", default=None)
    args = parser.parse_args()
    label = "antenna-gds %s" % (args.label or args.top)

    try:
        if not os.path.isfile(args.gds):
            raise CheckError("GDS %s is missing" % args.gds)
        args.work = os.path.abspath(args.work)
        os.makedirs(args.work, exist_ok=True)
        deck = write_deck(args.work)
        report = os.path.join(args.work, "antenna_strict.lyrdb")
        log = os.path.join(args.work, "antenna_strict.log")
        if os.path.exists(report):
            os.remove(report)
        command = ["klayout", "-b", "-r", deck,
                   "-rd", "input=%s" % args.gds, "-rd", "topcell=%s" % args.top,
                   "-rd", "report=%s" % report, "-rd", "threads=%d" % args.threads]
        print("%s: %s" % (label, " ".join(command)))
        start = time.time()
        with open(log, "w") as handle:
            try:
                code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                      timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                raise CheckError("KLayout did not end within %d s (log %s)" % (args.timeout, log))
        print("%s: KLayout ended with exit %d after %.0f s (log %s)"
              % (label, code, time.time() - start, log))
        if code != 0:
            raise CheckError("KLayout ended with exit %d" % code)
        log_text = open(log, errors="replace").read()
        if "ERROR" in log_text:
            raise CheckError("the KLayout log %s reports an error" % log)
        if DONE_TEXT not in log_text:
            raise CheckError("the KLayout log %s does not reach the deck's end" % log)
        markers = read_report(report)
        rules = sorted(name for name in markers if name.startswith("Ant."))
        if not rules:
            raise CheckError("report %s names no antenna rule" % report)
        total = 0
        failing = 0
        within = 0
        for name in rules:
            found = markers[name]
            ratios = [ratio for ratio, _ in found if ratio is not None]
            worst = " (worst ratio %.2f)" % max(ratios) if ratios else ""
            print("%s: %-18s %d%s" % (label, name, len(found), worst))
            total += len(found)
            limit = LIMITS.get(name.split("_")[0])
            for ratio, _ in found:
                if limit is not None and ratio is not None and ratio <= limit * MARGIN:
                    within += 1
                else:
                    failing += 1
        for name in rules:
            for ratio, shape in sorted(markers[name], key=lambda m: -(m[0] or 0))[:SHOWN]:
                print("%s:   %s ratio %s at %s" % (label, name,
                      "-" if ratio is None else "%.2f" % ratio, shape))
        others = sorted(name for name in markers if not name.startswith("Ant.") and markers[name])
        if others:
            raise CheckError("report %s holds markers of other categories: %s" % (report, ", ".join(others)))
        gates = len(set(shape for name in rules for _, shape in markers[name]))
        print("%s: %d markers on %d gate shapes" % (label, total, gates))
        if failing:
            print("%s: FAIL %d of %d markers over %.1f times their limit, or of a rule without one "
                  "(report %s)" % (label, failing, total, MARGIN, report))
            return 1
        print("%s: PASS %d markers over %d rules, %d of them within %.1f times their limit"
              % (label, total, len(rules), within, MARGIN))
        return 0
    except CheckError as error:
        print("%s: FAIL %s" % (label, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
