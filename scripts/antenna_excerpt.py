#!/usr/bin/env python3
"""Markers of an antenna-gds report with their cumulative ratios, for runs/.

    scripts/antenna_excerpt.py build/antenna/LEVEL/antenna.lyrdb [RULE] > FILE

Prints, for each marker of RULE (default Ant.b_Metal3), its gate polygon,
the ratios m1, m1 + m2, m1 + m2 + m3 (and up to Metal4 and Metal5 where the
report gives them) from the report's values and the
has_diode flag, then the marker count of every rule, or 'no marker'. It
judges nothing: the verdict is scripts/check_antenna_gds.py's. A file that is not a
report database, or a marker without those values, fails.
"""
import sys
import xml.etree.ElementTree as ET


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    rule = argv[2] if len(argv) == 3 else "Ant.b_Metal3"
    root = ET.parse(argv[1]).getroot()
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        print(f"antenna_excerpt: {argv[1]} is not a report database", file=sys.stderr)
        return 1
    counts = {}
    for item in items:
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
        if category != rule:
            continue
        polygon, values = None, {}
        for value in item.find("values"):
            text = value.text or ""
            if text.startswith("polygon:"):
                polygon = text.split(":", 1)[1].strip()
            elif text.startswith("[#"):
                name, number = text[2:].split("]", 1)
                values[name] = float(number.split(":", 1)[1])
        try:
            sums = [f"Metal1 {values['m1_ratio']:.1f}", f"Metal2 {values['sum_m1_m2']:.1f}",
                    f"Metal3 {values['sum_m1_m3']:.1f}"]
            sums += [f"Metal{n} {values[f'sum_m1_m{n}']:.1f}" for n in (4, 5) if f"sum_m1_m{n}" in values]
            line = (f"{rule}  gate {polygon}  ratio up to {', '.join(sums)} "
                    f"(limit 200), has_diode {values['has_diode']:.0f}")
        except KeyError as missing:
            print(f"antenna_excerpt: marker without {missing}", file=sys.stderr)
            return 1
        if polygon is None:
            print("antenna_excerpt: marker without a polygon", file=sys.stderr)
            return 1
        print(line)
    for category in sorted(counts):
        print(f"{category}: {counts[category]} markers")
    if not counts:
        print("no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
