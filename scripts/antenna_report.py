# Judges the report of the GDS antenna check (scripts/antenna_gds.sh).
#
# The cumulative metal ratios (rules Ant.b, Metal1 to TopMetal2) are judged
# against the technology's limit of 200. A gate up to 220 may stand, as the
# sign-off tool's closing notes (ihp-sg13g2) allow for this copy of the
# deck, and is listed. Any other finding, a gate over 220, an unknown
# category or an item without its ratio fails.
#
#   python3 scripts/antenna_report.py REPORT.lyrdb TOPCELL
import re
import sys
import xml.etree.ElementTree as ET

LIMIT = 200.0
STANDING = 220.0
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# The deck's name of the cumulative ratio up to each metal
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
        "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
OTHER = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"} | {
    f"Ant.{rule}_{via}" for rule in "df" for via in ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]} | {
    f"Ant.e_{metal}" for metal in METALS}


def main():
    if len(sys.argv) != 3:
        print("FAIL antenna_report: usage: antenna_report.py REPORT.lyrdb TOPCELL")
        return 1
    path, top = sys.argv[1], sys.argv[2]
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna_report: cannot read {path}: {error}")
        return 1
    categories = {c.findtext("name") for c in root.iter("category") if c.findtext("name")}
    missing = {f"Ant.b_{metal}" for metal in METALS} - categories
    if missing:
        print(f"FAIL antenna_report: {path} lacks the categories {', '.join(sorted(missing))}")
        return 1
    items = root.find("items")
    if items is None:
        print(f"FAIL antenna_report: {path} has no items section")
        return 1

    failures = 0
    # Each gate over the limit, at the lowest metal where it is over
    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if category.startswith("Ant.b_") and category[6:] in SUMS:
            metal = category[6:]
            ratio = None
            for value in values:
                match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
                if match and match.group(1) == SUMS[metal]:
                    ratio = float(match.group(2))
            if ratio is None or polygon is None:
                print(f"FAIL  {category} in {cell}: an item without its gate or its ratio {SUMS[metal]}")
                failures += 1
                continue
            key = (cell, polygon)
            if key not in gates or METALS.index(metal) < METALS.index(gates[key][0]):
                gates[key] = (metal, ratio)
        elif category in OTHER:
            print(f"FAIL  {category} in {cell}: {polygon or 'no polygon'}")
            failures += 1
        else:
            print(f"FAIL  unknown category {category!r} in {cell}")
            failures += 1

    standing = 0
    for (cell, polygon), (metal, ratio) in sorted(gates.items(), key=lambda g: -g[1][1]):
        gate = polygon.split(":", 1)[1].strip()
        if ratio > STANDING:
            print(f"FAIL  gate {gate} in {cell}: {ratio:.0f} on {metal}, against {LIMIT:.0f}")
            failures += 1
        else:
            print(f"info  gate {gate} in {cell}: {ratio:.0f} on {metal}, against {LIMIT:.0f} (up to {STANDING:.0f} stands)")
            standing += 1
    print(f"antenna_report: {top}: {len(gates)} gates over {LIMIT:.0f}, {standing} of them up to {STANDING:.0f}; "
          f"{failures} failures")
    print(f"antenna_report: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
