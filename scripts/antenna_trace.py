#!/usr/bin/env python3
"""Traces the markers of the strict antenna check to nets of a database.

For each marker of an antenna report (scripts/antenna_gds.sh writes it) or
each point given, lists the standard cells whose outline holds the point,
and for each of their signal inputs: the net, its drivers and its number of
loads, and OpenROAD's own antenna figures for the net (check_antennas
-net NAME -verbose), whose cumulative ratios leave out the metal of the
cells' own pins.

  openroad -python -exit scripts/antenna_trace.py --odb 6_final.odb \
      (--lyrdb antenna.lyrdb | --point X,Y ...)

A report that cannot be read, a point with no cell, or a database that
cannot be read ends with a non-zero exit.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET

import openroad


def marker_points(path):
    """Centre of each marker's bounding box, in um, with its rule."""
    root = ET.parse(path).getroot()
    items = root.find("items")
    if items is None:
        raise ValueError(f"{path} has no items section")
    points = []
    for item in items.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        for value in item.iter("value"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) < 4:
                continue
            xs, ys = numbers[0::2], numbers[1::2]
            points.append((rule, (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lyrdb")
    parser.add_argument("--point", action="append", default=[])
    args = parser.parse_args()

    points = [("point", *map(float, p.split(","))) for p in args.point]
    if args.lyrdb:
        points += marker_points(args.lyrdb)
    if not points:
        print("antenna_trace: no marker or point given")
        return 1

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    if block is None:
        print(f"antenna_trace: no block in {args.odb}")
        return 1
    dbu = block.getDbUnitsPerMicron()

    # one line per distinct cell and input
    seen = set()
    status = 0
    for rule, x, y in points:
        px, py = int(round(x * dbu)), int(round(y * dbu))
        cells = []
        for inst in block.getInsts():
            box = inst.getBBox()
            if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax():
                if inst.getMaster().isBlock():
                    continue
                cells.append(inst)
        print(f"marker {rule} at ({x:.3f}, {y:.3f}) um: "
              f"{', '.join(c.getName() + ' (' + c.getMaster().getName() + ')' for c in cells) or 'no cell'}")
        if not cells:
            status = 1
        for inst in cells:
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if net is None or not iterm.isInputSignal():
                    continue
                key = (inst.getName(), iterm.getMTerm().getName())
                if key in seen:
                    print(f"  {key[0]}/{key[1]}: as above")
                    continue
                seen.add(key)
                drivers = [f"{t.getInst().getName()}/{t.getMTerm().getName()} "
                           f"({t.getInst().getMaster().getName()})"
                           for t in net.getITerms() if t.isOutputSignal()]
                drivers += [f"port {b.getName()}" for b in net.getBTerms()]
                loads = [t for t in net.getITerms() if t.isInputSignal()]
                diodes = [t for t in loads if "antenna" in t.getInst().getMaster().getName()]
                print(f"  {key[0]}/{key[1]}: net {net.getName()}; driver {', '.join(drivers) or 'none'}; "
                      f"{len(loads)} loads, {len(diodes)} diodes")
                design.evalTclString(f"check_antennas -net {{{net.getName()}}} -verbose")
    return status


if __name__ == "__main__":
    sys.exit(main())
