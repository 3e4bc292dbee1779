#!/usr/bin/env python3
# Picture of a placed or routed database: cells coloured by unit, SRAMs grey,
# unit regions outlined. Run with: openroad -python -exit scripts/placement_picture.py ODB PNG
import re
import sys

import odb
from PIL import Image, ImageDraw

WIDTH = 2400

COLOURS = [
    (r"u_lane\\?\[\d+\\?\]\.u_decoder", (70, 130, 180)),
    (r"u_lane\\?\[\d+\\?\]\.u_header_queue", (100, 180, 230)),
    (r"u_link_buffer", (60, 160, 90)),
    (r"u_aligner", (230, 150, 40)),
    (r"u_sequencer", (200, 40, 40)),
    (r"u_compactor", (150, 80, 170)),
    (r"u_event_buffer", (230, 90, 160)),
    (r"u_output", (120, 60, 30)),
    (r"u_config", (200, 200, 40)),
    (r"clk|clkbuf|clkload", (0, 0, 0)),
]
OTHER = (150, 150, 150)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
image = Image.new("RGB", (WIDTH, height), (255, 255, 255))
draw = ImageDraw.Draw(image)


def frame(box):
    return (
        (box.xMin() - die.xMin()) * scale,
        height - 1 - (box.yMax() - die.yMin()) * scale,
        (box.xMax() - die.xMin()) * scale,
        height - 1 - (box.yMin() - die.yMin()) * scale,
    )


patterns = [(re.compile(pattern), colour) for pattern, colour in COLOURS]

# CELLS
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        draw.rectangle(frame(box), fill=(200, 200, 200), outline=(80, 80, 80))
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
        continue
    name = inst.getName()
    colour = next((colour for pattern, colour in patterns if pattern.match(name)), OTHER)
    draw.rectangle(frame(box), fill=colour)

# REGIONS
for region in block.getRegions():
    for box in region.getBoundaries():
        draw.rectangle(frame(box), outline=(0, 0, 0))

draw.rectangle(frame(die), outline=(0, 0, 0))
image.save(sys.argv[2])
print(f"placement_picture: {sys.argv[2]} ({WIDTH} x {height})")
