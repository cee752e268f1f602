#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# density_report.py
# Layer densities of a level from the kit's density deck
# ---------------------------------------------------------------------------
#
# The deck writes a marker only for a rule that fires, so the global
# densities of layers within their range come from the density table at the
# end of its log. Both files must be complete and agree with each other and
# with the runner's exit status, or the report fails.
#
# The deck keeps only windows that lie inside the level, so a level smaller
# than a window in either direction has none judged, and its window columns
# say so instead of giving a count.
#
# usage: density_report.py --report FILE.lyrdb --log FILE.log --top CELL
#                          --status FILE --rules JSON [--rules JSON] --out FILE

import argparse
import json
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

# ---------------------------------------------------------------------------
# Rules of the deck
# ---------------------------------------------------------------------------

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
          "TopMetal1", "TopMetal2", "LBE"]

# rule: (layer, kind, limit key), kinds global_min, global_max, window_min,
# window_max and slit
RULES = {
    "AFil.g":    ("Activ", "global_min", "AFil_g"),
    "AFil.g1":   ("Activ", "global_max", "AFil_g1"),
    "AFil.g2":   ("Activ", "window_min", "AFil_g2"),
    "AFil.g3":   ("Activ", "window_max", "AFil_g3"),
    "GFil.g":    ("GatPoly", "global_min", "GFil_g"),
    "M1.j":      ("Metal1", "global_min", "M1_j"),
    "M1.k":      ("Metal1", "global_max", "M1_k"),
    "TM1.c":     ("TopMetal1", "global_min", "TM1_c"),
    "TM1.d":     ("TopMetal1", "global_max", "TM1_d"),
    "TM2.c":     ("TopMetal2", "global_min", "TM2_c"),
    "TM2.d":     ("TopMetal2", "global_max", "TM2_d"),
    "LBE.i":     ("LBE", "global_max", "LBE_i"),
    "Slt.i_TM1": ("TopMetal1", "slit", "Slt_i"),
    "Slt.i_TM2": ("TopMetal2", "slit", "Slt_i"),
}
for number in range(1, 6):
    metal = "Metal%d" % number
    if number > 1:
        RULES["M%d.j" % number] = (metal, "global_min", "Mn_j")
        RULES["M%d.k" % number] = (metal, "global_max", "Mn_k")
    RULES["M%dFil.h" % number]  = (metal, "window_min", "MFil_h")
    RULES["M%dFil.k" % number]  = (metal, "window_max", "MFil_k")
    RULES["Slt.i_M%d" % number] = (metal, "slit", "Slt_i")

# Window width of each layer's window rules
WINDOW_KEYS = dict([("Activ", "AFil_g_w")] + [("Metal%d" % number, "MFil_h_w") for number in range(1, 6)])

# The log's density table rounds to two decimals, the markers to three.
ROUNDING = 0.0051

DONE_TEXT  = "KLayout DRC run for density table completed"
TABLE_TEXT = "Density Report"

NOTE = "This is a reading and not a verdict on the density rules."
NO_FILL = ("The level holds no fill, so its minimum rules are expected to fire,\n"
           "and the chip's fill must bring every layer to its minimum over it.")


class ReportError(Exception):
    pass


def rule_of(name):
    if name not in RULES:
        raise ReportError("rule %s cannot be classified" % name)
    return RULES[name]


def read_rules(paths):
    """Rule values of the kit, each file over the ones before, as the deck merges them."""
    values = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError("no rule values %s" % path)
        try:
            data = json.load(open(path))
        except ValueError as error:
            raise ReportError("rule values %s cannot be read: %s" % (path, error))
        if not isinstance(data.get("drc_rules"), dict):
            raise ReportError("rule values %s have no drc_rules section" % path)
        values.update(data["drc_rules"])
    keys = set(key for _, _, key in RULES.values()) | set(WINDOW_KEYS.values())
    missing = sorted(key for key in keys if not isinstance(values.get(key), (int, float)))
    if missing:
        raise ReportError("the rule values give no %s" % ", ".join(missing))
    return values


# ---------------------------------------------------------------------------
# Deck log
# ---------------------------------------------------------------------------

EXECUTED = re.compile(r"Executing rule (\S+)\s*$")
DENSITY  = re.compile(r"(\w+)\s+Density % =\s*([0-9.]+)%\s*\[(.*)\]\s*$")
LIMIT    = re.compile(r"(Min|Max) = ([0-9.]+)%")
AREA     = re.compile(r"Total Area\s*=\s*([0-9.]+) um\^2")
FILL     = re.compile(r"(\w+)_filler has (\d+) polygons")
SOURCE   = re.compile(r"Starting running .* on (\S+)\s*$")
CHIP     = re.compile(r"(Using prBoundary|Using EdgeSeal\.boundary|No prBoundary found)")
BOX      = re.compile(r"Using bbox \(([-0-9.]+),([-0-9.]+);([-0-9.]+),([-0-9.]+)\) for density window origin")


def read_log(path):
    if not os.path.isfile(path):
        raise ReportError("no deck log %s" % path)
    lines = open(path, errors="replace").read().splitlines()
    text = "\n".join(lines)
    if DONE_TEXT not in text:
        raise ReportError("the deck log %s does not reach the deck's end" % path)
    if TABLE_TEXT not in text:
        raise ReportError("the deck log %s has no density table" % path)

    executed = []
    densities = {}
    area = None
    source = None
    chip = None
    box = None
    fill = {}
    in_table = False
    for line in lines:
        match = EXECUTED.search(line)
        if match:
            executed.append(match.group(1))
            continue
        if TABLE_TEXT in line:
            in_table = True
            continue
        match = SOURCE.search(line)
        if match:
            source = match.group(1)
        match = CHIP.search(line)
        if match:
            chip = match.group(1)
        match = FILL.search(line)
        if match:
            fill[match.group(1)] = int(match.group(2))
        match = BOX.search(line)
        if match:
            left, bottom, right, top = (float(value) for value in match.groups())
            box = (right - left, top - bottom)
        if not in_table:
            continue
        match = AREA.search(line)
        if match:
            area = float(match.group(1))
            continue
        match = DENSITY.search(line)
        if match:
            layer = match.group(1)
            if layer in densities:
                raise ReportError("the deck log %s gives %s twice" % (path, layer))
            limits = dict((kind.lower(), float(value)) for kind, value in LIMIT.findall(match.group(3)))
            densities[layer] = (float(match.group(2)), limits.get("min"), limits.get("max"))
        elif "Density %" in line:
            raise ReportError("line of the density table not understood: %s" % line.strip())

    if not fill:
        raise ReportError("the deck log %s gives no count of fill shapes" % path)
    if box is None:
        raise ReportError("the deck log %s gives no window box" % path)
    if area is None or area <= 0.0:
        raise ReportError("the deck log %s gives no total area" % path)
    missing = [layer for layer in LAYERS if layer not in densities]
    if missing:
        raise ReportError("the deck log %s gives no density of %s" % (path, ", ".join(missing)))
    others = sorted(set(densities) - set(LAYERS))
    if others:
        raise ReportError("the deck log %s gives densities of unknown layers %s" % (path, ", ".join(others)))
    for name in executed:
        rule_of(name)
    skipped = sorted(set(RULES) - set(executed))
    if skipped:
        raise ReportError("the deck log %s does not execute %s" % (path, ", ".join(skipped)))
    return {"densities": densities, "area": area, "source": source, "chip": chip, "box": box,
            "fill": sum(fill.values())}


# ---------------------------------------------------------------------------
# Report database
# ---------------------------------------------------------------------------

NUMBER = re.compile(r"^'?(\w+)\s*:\s*([-0-9.]+)(?:\s*\((\w+)\))?")


def marker_values(item):
    values = {}
    shape = None
    for value in item.iter("value"):
        text = (value.text or "").strip()
        if text.startswith("text: "):
            match = NUMBER.match(text[len("text: "):])
            if match:
                values[match.group(1)] = (float(match.group(2)), match.group(3))
        elif shape is None:
            shape = text
    return shape, values


def read_report(path, top):
    if not os.path.isfile(path):
        raise ReportError("no report %s" % path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise ReportError("report %s cannot be read: %s" % (path, error))
    if root.tag != "report-database":
        raise ReportError("report %s is not a report database" % path)
    if root.findtext("top-cell") != top:
        raise ReportError("report %s is of cell %s, expected %s" % (path, root.findtext("top-cell"), top))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError("report %s has no categories or items section" % path)

    markers = {}
    for category in categories.findall("category"):
        name = category.findtext("name")
        if name is None:
            raise ReportError("report %s has a category without a name" % path)
        name = name.strip("'")
        rule_of(name)
        markers[name] = []
    for item in items.findall("item"):
        name = item.findtext("category")
        if name is None:
            raise ReportError("report %s has an item without a category" % path)
        name = name.strip("'")
        if name not in markers:
            raise ReportError("report %s has an item of %s, which is not among its categories" % (path, name))
        markers[name].append(marker_values(item))
    return markers


# ---------------------------------------------------------------------------
# Layer table
# ---------------------------------------------------------------------------

def percent(value):
    return "%.2f%%" % value


def kit_range(low, high):
    if low is not None and high is not None:
        return "%s to %s" % (percent(low), percent(high))
    if low is not None:
        return "at least %s" % percent(low)
    if high is not None:
        return "at most %s" % percent(high)
    raise ReportError("the deck log gives no range")


def global_marker(name, found, density, limit, mode):
    """Whether a global rule fired, checked against the log's density."""
    if limit is None:
        raise ReportError("the deck log gives no %s limit for rule %s" % (mode, name))
    if len(found) > 1:
        raise ReportError("rule %s has %d global markers" % (name, len(found)))
    if not found:
        if (mode == "min" and density < limit - ROUNDING) or (mode == "max" and density > limit + ROUNDING):
            raise ReportError("rule %s has no marker at a density of %s" % (name, percent(density)))
        return False
    _, values = found[0]
    if "ratio_percent" not in values or "limit_percent" not in values:
        raise ReportError("marker of %s gives no ratio or limit" % name)
    ratio = values["ratio_percent"][0]
    marker_limit, marker_mode = values["limit_percent"]
    if marker_mode != mode:
        raise ReportError("marker of %s is a %s rule, expected %s" % (name, marker_mode, mode))
    if abs(ratio - density) > ROUNDING:
        raise ReportError("marker of %s gives %.3f%%, the deck log %s" % (name, ratio, percent(density)))
    if abs(marker_limit - limit) > ROUNDING:
        raise ReportError("marker of %s has a limit of %.3f%%, the deck log %s" % (name, marker_limit, percent(limit)))
    return True


def window_markers(name, found, mode, limit):
    """Distinct windows of a window rule and the worst of their ratios."""
    windows = {}
    for shape, values in found:
        if shape is None or "ratio_percent" not in values or "limit_percent" not in values:
            raise ReportError("marker of %s gives no window, ratio or limit" % name)
        marker_limit, marker_mode = values["limit_percent"]
        if marker_mode != mode:
            raise ReportError("marker of %s is a %s rule, expected %s" % (name, marker_mode, mode))
        if abs(marker_limit - limit) > ROUNDING:
            raise ReportError("marker of %s has a limit of %.3f%%, the kit %s" % (name, marker_limit, percent(limit)))
        windows[shape] = values["ratio_percent"][0]
    if not windows:
        return 0, None
    return len(windows), min(windows.values()) if mode == "min" else max(windows.values())


def layer_rows(log, markers, values):
    rules_of = dict((layer, {}) for layer in LAYERS)
    for name, (layer, kind, _) in sorted(RULES.items()):
        rules_of[layer].setdefault(kind, []).append(name)
    width, height = log["box"]
    rows = []
    for layer in LAYERS:
        density, low, high = log["densities"][layer]
        row = {"layer": layer, "density": density, "range": kit_range(low, high),
               "global": [], "windows": {}, "slits": None}

        # Global rules
        for kind, mode, limit in (("global_min", "min", low), ("global_max", "max", high)):
            for name in rules_of[layer].get(kind, []):
                if abs(values[RULES[name][2]] * 100.0 - (limit if limit is not None else -1.0)) > ROUNDING:
                    raise ReportError("rule %s has a limit of %s in the kit and %s in the deck log"
                                      % (name, percent(values[RULES[name][2]] * 100.0), limit))
                if global_marker(name, markers.get(name, []), density, limit, mode):
                    row["global"].append("%s %s" % ("under" if mode == "min" else "over", name))

        # Window rules
        for kind, mode in (("window_min", "min"), ("window_max", "max")):
            for name in rules_of[layer].get(kind, []):
                limit = values[RULES[name][2]] * 100.0
                window = values[WINDOW_KEYS[layer]]
                count, worst = window_markers(name, markers.get(name, []), mode, limit)
                if width < window or height < window:
                    if count:
                        raise ReportError("rule %s has %d windows on a level smaller than its window" % (name, count))
                    count = None
                row["windows"][mode] = (name, mode, limit, window, count, worst)

        # Slit rules
        for name in rules_of[layer].get("slit", []):
            row["slits"] = (name, len(markers.get(name, [])))
        rows.append(row)
    return rows


def window_text(entry):
    if entry is None:
        return "-"
    name, mode, limit, window, count, worst = entry
    side = "<" if mode == "min" else ">"
    if count is None:
        return "none fits %s" % name
    if count == 0:
        return "0 %s %s%.0f%%" % (name, side, limit)
    return "%d %s %s%.0f%% (worst %.2f%%)" % (count, name, side, limit, worst)


def write_table(path, top, log, report, rows):
    width, height = log["box"]
    windows = sorted(set(entry[3] for row in rows for entry in row["windows"].values()))
    lines = [
        "Density of %s by the kit's density deck" % top,
        "",
        "GDS      %s" % (log["source"] or "not named in the deck log"),
        "Report   %s" % report,
        "Area     %.2f um2 (%s)" % (log["area"], {
            "Using prBoundary": "prBoundary",
            "Using EdgeSeal.boundary": "EdgeSeal boundary",
            "No prBoundary found": "layout extent"}.get(log["chip"], "boundary not named in the deck log")),
        "Box      %.2f x %.2f um" % (width, height),
        "Windows  %s um square, stepped by half a window" % " and ".join("%.0f" % window for window in windows),
        "Fill     %d shapes" % log["fill"],
        "",
        NOTE,
    ]
    if log["fill"] == 0:
        lines += NO_FILL.split("\n")
    if any(entry[4] is None for row in rows for entry in row["windows"].values()):
        lines += [
            "",
            "The level is smaller than a window, and the deck judges only windows",
            "that lie inside the level, so its window rules judge no window here.",
        ]
    lines += [
        "",
        "%-10s  %8s  %-17s  %-22s  %-34s  %-20s  %s"
        % ("Layer", "Density", "Kit's range", "Global", "Windows under", "Windows over", "Slit markers"),
    ]
    for row in rows:
        slits = "-" if row["slits"] is None else "%d %s" % (row["slits"][1], row["slits"][0])
        lines.append("%-10s  %8s  %-17s  %-22s  %-34s  %-20s  %s" % (
            row["layer"], percent(row["density"]), row["range"],
            ", ".join(row["global"]) or "within",
            window_text(row["windows"].get("min")), window_text(row["windows"].get("max")), slits))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return "\n".join(lines).split("\n")


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Layer densities of a level from the kit's density deck")
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--status", required=True)
    parser.add_argument("--rules", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    label = "density %s" % args.top

    try:
        if os.path.exists(args.out):
            os.remove(args.out)
        if not os.path.isfile(args.status):
            raise ReportError("no exit status of the runner %s" % args.status)
        status_text = open(args.status).read().strip()
        if status_text not in ("0", "1"):
            raise ReportError("the runner ended with exit %r" % status_text)

        values = read_rules(args.rules)
        log = read_log(args.log)
        markers = read_report(args.report, args.top)
        count = sum(len(found) for found in markers.values())

        # The runner ends with exit 1 on any marker, and also on its own failures.
        if status_text == "1" and count == 0:
            raise ReportError("the runner ended with exit 1 and the report holds no marker")
        if status_text == "0" and count:
            raise ReportError("the runner ended with exit 0 and the report holds %d markers" % count)

        rows = layer_rows(log, markers, values)
        for line in write_table(args.out, args.top, log, args.report, rows):
            print("%s: %s" % (label, line))
        judged = [entry for row in rows for entry in row["windows"].values() if entry[4] is not None]
        under = sum(entry[4] for entry in judged if entry[1] == "min")
        over = sum(entry[4] for entry in judged if entry[1] == "max")
        windows = "%d windows under and %d over their rule" % (under, over) if judged else "no window judged"
        print("%s: READ %d of %d layers outside their global range, %s, %d slit markers (%s)"
              % (label, sum(1 for row in rows if row["global"]), len(rows), windows,
                 sum(row["slits"][1] for row in rows if row["slits"]), args.out))
        return 0
    except (ReportError, OSError, ValueError) as error:
        print("%s: FAIL %s" % (label, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
