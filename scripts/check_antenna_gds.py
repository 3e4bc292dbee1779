#!/usr/bin/env python3
"""Verdict on the antenna report of scripts/antenna_gds.sh.

Reads the KLayout report database that the strict antenna deck wrote and
fails when any rule has a marker, when the file is missing or cannot be
parsed, or when the report lacks a rule that the deck checks (a deck that
stopped early writes fewer). Prints one line per rule with markers and the
first markers' places.

  check_antenna_gds.py REPORT.lyrdb
"""
import sys
import xml.etree.ElementTree as ET
from collections import Counter

# Rules that the deck writes a category for, marker or not
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = (["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in METALS] + [f"Ant.e_{m}" for m in METALS]
            + [f"Ant.d_{v}" for v in VIAS] + [f"Ant.f_{v}" for v in VIAS])


def main(argv):
    if len(argv) != 2:
        print("usage: check_antenna_gds.py REPORT.lyrdb", file=sys.stderr)
        return 2
    try:
        root = ET.parse(argv[1]).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"check_antenna_gds: FAIL, report not read: {error}")
        return 1
    if root.tag != "report-database":
        print(f"check_antenna_gds: FAIL, {argv[1]} is not a report database ({root.tag})")
        return 1
    categories = {c.findtext("name") for c in root.iter("category")}
    missing = [name for name in EXPECTED if name not in categories]
    if missing:
        print(f"check_antenna_gds: FAIL, rules missing from the report: {' '.join(missing)}")
        return 1
    items = root.find("items")
    if items is None:
        print("check_antenna_gds: FAIL, the report has no items section")
        return 1
    markers = Counter()
    places = {}
    for item in items.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        markers[category] += 1
        value = item.find("values/value")
        places.setdefault(category, [])
        if value is not None and len(places[category]) < 5:
            places[category].append((value.text or "")[:120])
    if not markers:
        print(f"check_antenna_gds: PASS, {len(EXPECTED)} rules, no marker")
        return 0
    for category, count in sorted(markers.items()):
        print(f"check_antenna_gds: {category}: {count} markers")
        for place in places[category]:
            print(f"    {place}")
    print(f"check_antenna_gds: FAIL, {sum(markers.values())} markers")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
