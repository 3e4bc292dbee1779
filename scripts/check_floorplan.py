#!/usr/bin/env python3

import argparse
import csv
import re
import sys

import odb

# TARGETS
UTILIZATION = 44.0
UTILIZATION_BAND = 2.0
ASPECT = 5.0
ASPECT_BAND = 0.25
HALO_UM = 10.0
EVENT_GAP_UM = (100.0, 150.0)
SCAN_CHAINS = 16
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SIGNAL_LAYERS = ("Metal2", "Metal5")
SIGNAL_LAYER_NAMES = ("Metal2", "Metal3", "Metal4", "Metal5")
CLOCK_PORTS = ("core_clk", "link_clk")
REPAIR_BUFFER = re.compile(r"(wire|max_cap|max_length|fanout|split|input|output|load_slew|rebuffer|clone)\d+$")
INSIDE_LIMIT = 10
B_DOUT_LOAD_UM = 60.0
LANES = 12
LINK_BUFFERS = 6
REGION_FILL_LIMIT = 0.75
FINAL_UTILIZATION_LIMIT = 70.0
COMPACTION_UNITS = re.compile(
    r"^(u_aligner\\?\[\d+\\?\]\.u_aligner|u_sequencer|u_compactor|u_config|u_event_buffer|u_output)/")

failures = []
passes = []


def check(condition, text):
    (passes if condition else failures).append(text)
    return condition


def sram_role(name):
    found = re.search(r"u_link_buffer\\?\[(\d+)\\?\]", name)
    if found:
        return f"LS{found.group(1)}"
    if re.search(r"u_event_buffer.*u_sram_lo", name):
        return "ES0"
    if re.search(r"u_event_buffer.*u_sram_hi", name):
        return "ES1"
    return None


def port_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    return box, box.getTechLayer().getName()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def repair_buffer(inst):
    return REPAIR_BUFFER.match(inst.getName().split("/")[-1]) is not None


def unit_region(inst):
    """Region that the floorplan gives a cell by its unit's path."""
    name = inst.getName()
    found = re.match(r"u_lane\\?\[(\d+)\\?\]\.u_(decoder|header_queue)/", name)
    if found:
        return f"lane_{found.group(1)}"
    found = re.match(r"u_link_buffer\\?\[(\d+)\\?\]/", name)
    if found:
        return f"link_buffer_{found.group(1)}"
    if COMPACTION_UNITS.match(name):
        return "compaction"
    return None


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def is_scan_flop(inst):
    return re.match(r"sg13g2_sdfrbpq?_\d+$", inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|clkbuf|dlygate)\w*$", inst.getMaster().getName()) is not None


def clock_root(inst):
    """Clock port that reaches a register, through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        cell = source.getInst()
        inputs = [iterm for iterm in cell.getITerms() if iterm.isInputSignal()]
        clock_pin = cell.findITerm("CLK") or cell.findITerm("A") or (inputs[0] if inputs else None)
        if clock_pin is None:
            return None
        net = clock_pin.getNet()
    return None


def scan_loads(net, seen=None):
    """Scan inputs and ports that a net reaches, through repair buffers."""
    found = []
    if net is None:
        return found
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_scan_flop(inst) and iterm.getMTerm().getName() == "SCD":
            found.append(("flop", inst))
        elif is_buffer(inst):
            output = [item for item in inst.getITerms() if item.isOutputSignal()]
            if output:
                found += scan_loads(output[0].getNet())
    return found


def first_stage(inst, domain):
    """A synchronizer's first stage: D from another clock, a tie or a port; Q to one D."""
    q_net = inst.findITerm("Q").getNet()
    if q_net is None:
        return False
    d_loads = [iterm for iterm in q_net.getITerms()
               if iterm.isInputSignal() and iterm.getMTerm().getName() == "D"]
    others = [iterm for iterm in q_net.getITerms()
              if iterm.isInputSignal() and iterm.getMTerm().getName() not in ("D", "SCD")]
    if len(d_loads) != 1 or others:
        return False
    d_net = inst.findITerm("D").getNet()
    if d_net is None:
        return False
    if d_net.getBTerms():
        return True
    source = driver(d_net)
    if source is None:
        return False
    source_inst = source.getInst()
    if source_inst.getMaster().getName().startswith("sg13g2_tie"):
        return True
    return source_inst in domain and domain[source_inst] != domain.get(inst)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--pin-order", help="link_pin_order.csv written by the floorplan")
    parser.add_argument("--scan", help="chain table written by the stitching step")
    parser.add_argument("--final", action="store_true",
                        help="routed database: the fences are gone and the tree and repairs are in")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()

    # OUTLINE AND UTILIZATION
    core_width = core.dx() / dbu
    core_height = core.dy() / dbu
    aspect = core_width / core_height
    check(abs(aspect - ASPECT) <= ASPECT_BAND,
          f"aspect ratio {aspect:.2f} (core {core_width:.2f} x {core_height:.2f} um), target {ASPECT}")
    # The starting utilization leaves out the buffers that placement repair adds
    cell_area = macro_area = repair_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("sg13g2_fill"):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif repair_buffer(inst):
            repair_area += area
        else:
            cell_area += area
    core_area = core_width * core_height
    utilization = 100.0 * (cell_area + macro_area) / core_area
    if args.final:
        final = 100.0 * (cell_area + macro_area + repair_area) / core_area
        logic = 100.0 * (cell_area + repair_area) / (core_area - macro_area)
        check(final <= FINAL_UTILIZATION_LIMIT,
              f"final utilization {final:.2f}% of the core, {logic:.2f}% of the core outside the SRAMs "
              f"(cells {cell_area + repair_area:.0f} um2, macros {macro_area:.0f} um2), at most "
              f"{FINAL_UTILIZATION_LIMIT}%")
    else:
        check(abs(utilization - UTILIZATION) <= UTILIZATION_BAND,
              f"starting utilization {utilization:.2f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2), "
              f"target {UTILIZATION} +- {UTILIZATION_BAND}; with {repair_area:.0f} um2 of repair buffers "
              f"{100.0 * (cell_area + macro_area + repair_area) / core_area:.2f}%")

    # MACROS
    macros = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == SRAM_MASTER:
            role = sram_role(inst.getName())
            check(role is not None and role not in macros, f"SRAM {inst.getName()} has a role ({role})")
            macros[role] = inst
    if not check(sorted(macros) == ["ES0", "ES1", "LS0", "LS1", "LS2", "LS3", "LS4", "LS5"],
                 f"eight SRAMs found: {sorted(macros)}"):
        return report()
    box = {role: inst.getBBox() for role, inst in macros.items()}
    south = ("LS0", "LS1", "LS4", "LS5")
    north = ("LS2", "ES0", "ES1", "LS3")
    check(len({box[role].yMin() for role in south}) == 1, "south strip macros on one row")
    check(all(box[role].yMax() == core.yMax() for role in north), "north strip on the north core edge")
    south_band = (box["LS0"].yMin() - core.yMin()) / dbu
    check(100.0 <= south_band <= 300.0, f"south band below the south strip is {south_band:.1f} um")
    check(box["LS0"].xMin() == core.xMin() and box["LS0"].xMax() < box["LS1"].xMin(),
          "LS0 then LS1 at the west end")
    check(box["LS5"].xMax() == core.xMax() and box["LS4"].xMax() < box["LS5"].xMin(),
          "LS4 then LS5 at the east end")
    check(box["LS1"].xMax() < box["LS4"].xMin(), "centre gap between LS1 and LS4")
    check(box["LS2"].xMax() < box["ES0"].xMin() and box["ES0"].xMax() < box["ES1"].xMin()
          and box["ES1"].xMax() < box["LS3"].xMin(), "north strip LS2, ES0, ES1, LS3 from west to east")
    event_gap = (box["ES1"].xMin() - box["ES0"].xMax()) / dbu
    check(EVENT_GAP_UM[0] <= event_gap <= EVENT_GAP_UM[1], f"ES0 to ES1 gap {event_gap:.1f} um")
    for role, inst in sorted(macros.items()):
        signal = [iterm for iterm in inst.getITerms()
                  if iterm.getMTerm().getSigType() not in ("POWER", "GROUND")]
        facing = {("south" if iterm.getBBox().yMax() - box[role].yMin() < (box[role].yMax() - box[role].yMin()) / 2 else "north")
                  for iterm in signal[:50]}
        check(facing == {"south"}, f"{role} pins face south ({inst.getOrient()})")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{role} fixed ({inst.getPlacementStatus()})")

    # SRAM READ DATA
    # The first load of every B_DOUT pin lies beside it, so that the pin drives
    # far less than its 64 fF (about 200 um of wire).
    far = []
    for role, inst in sorted(macros.items()):
        for iterm in inst.getITerms():
            if not iterm.getMTerm().getName().startswith("B_DOUT") or iterm.getNet() is None:
                continue
            pin = iterm.getBBox()
            pin_x = (pin.xMin() + pin.xMax()) / 2
            pin_y = (pin.yMin() + pin.yMax()) / 2
            distances = []
            for load in iterm.getNet().getITerms():
                if load.getInst() == inst or not load.isInputSignal():
                    continue
                cell = load.getInst().getBBox()
                distances.append((abs((cell.xMin() + cell.xMax()) / 2 - pin_x)
                                  + abs((cell.yMin() + cell.yMax()) / 2 - pin_y)) / dbu)
            if distances and min(distances) > B_DOUT_LOAD_UM:
                far.append((min(distances), f"{role}/{iterm.getMTerm().getName()}"))
    far.sort(reverse=True)
    check(not far, f"first load of every SRAM B_DOUT pin within {B_DOUT_LOAD_UM} um"
          + (f", {len(far)} farther, worst {far[0][1]} at {far[0][0]:.1f} um" if far else ""))

    # KEEP-OUTS
    halo = int(HALO_UM * dbu)
    blockages = [blockage.getBBox() for blockage in block.getBlockages()]
    for role, macro_box in sorted(box.items()):
        wanted = (max(core.xMin(), macro_box.xMin() - halo), max(core.yMin(), macro_box.yMin() - halo),
                  min(core.xMax(), macro_box.xMax() + halo), min(core.yMax(), macro_box.yMax() + halo))
        covered = any(item.xMin() <= wanted[0] and item.yMin() <= wanted[1] and item.xMax() >= wanted[2]
                      and item.yMax() >= wanted[3] for item in blockages)
        check(covered, f"{role} keep-out of {HALO_UM} um")
    # Global placement is not legal yet: a cell may touch an SRAM's edge or stray
    # onto one, and repair_design drops its buffers (wire*, max_cap*, fanout* and
    # the like) over the SRAMs. The legalizer moves them off, so only more than a
    # few other cells deeper than 1 um inside is a miss.
    inside = 0
    margin = int(1.0 * dbu)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or repair_buffer(inst):
            continue
        x, y = inst.getLocation()
        if any(item.xMin() + margin <= x < item.xMax() - margin and item.yMin() + margin <= y < item.yMax() - margin
               for item in box.values()):
            inside += 1
    check(inside <= INSIDE_LIMIT, f"{inside} standard cells inside an SRAM, at most {INSIDE_LIMIT}")

    # The fences serve global placement only, and are gone from a routed database.
    if not args.final:
        # UNIT REGIONS
        regions = {region.getName(): region for region in block.getRegions()}
        wanted_regions = (["compaction"] + [f"link_buffer_{index}" for index in range(LINK_BUFFERS)]
                          + [f"lane_{lane}" for lane in range(LANES)])
        missing = [name for name in wanted_regions if name not in regions or not regions[name].getGroups()]
        extra = sorted(set(regions) - set(wanted_regions))
        check(not missing and not extra, f"{len(wanted_regions)} unit regions with groups"
              + (f", missing {missing}" if missing else "") + (f", unexpected {extra}" if extra else ""))
        boxes = {name: [(item.xMin(), item.yMin(), item.xMax(), item.yMax()) for item in region.getBoundaries()]
                 for name, region in regions.items()}
        keep_outs = [(item.xMin(), item.yMin(), item.xMax(), item.yMax()) for item in blockages]
        core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
        for name in sorted(regions):
            region = regions[name]
            outside_core = [item for item in boxes[name] if item[0] < core_box[0] or item[1] < core_box[1]
                            or item[2] > core_box[2] or item[3] > core_box[3]]
            on_keep_out = [item for item in boxes[name] for keep_out in keep_outs if overlap(item, keep_out)]
            crossing = sorted({other for other in regions if other != name for item in boxes[name]
                               for other_item in boxes[other] if overlap(item, other_item)})
            check(region.getRegionType() == "EXCLUSIVE" and not outside_core and not on_keep_out and not crossing,
                  f"region {name}: fence inside the core, clear of the SRAM keep-outs and of other regions"
                  + (f" (overlaps {crossing})" if crossing else ""))

        # Every cell of a unit is fenced in its region, and placed inside it. Buffers
        # that repair adds after global placement join no group.
        strays = {}
        outside = {}
        member_area = {}
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or repair_buffer(inst):
                continue
            wanted = unit_region(inst)
            group = inst.getGroup()
            actual = group.getName() if group is not None else None
            if actual != wanted:
                strays.setdefault(wanted or "none", []).append(f"{inst.getName()} in {actual}")
                continue
            if actual is None:
                continue
            master = inst.getMaster()
            member_area[actual] = member_area.get(actual, 0) + master.getWidth() * master.getHeight()
            item = inst.getBBox()
            x = (item.xMin() + item.xMax()) // 2
            y = (item.yMin() + item.yMax()) // 2
            if not any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in boxes.get(actual, [])):
                outside.setdefault(actual, []).append(inst.getName())
        for name in wanted_regions:
            lost = strays.get(name, [])
            check(not lost, f"region {name}: every cell of its units is a member"
                  + (f", {len(lost)} are not ({lost[0]})" if lost else ""))
            away = outside.get(name, [])
            check(not away, f"region {name}: members placed inside" + (f", {len(away)} outside ({away[0]})" if away else ""))
            if name in boxes:
                fill = member_area.get(name, 0) / max(1, sum((item[2] - item[0]) * (item[3] - item[1])
                                                            for item in boxes[name]))
                check(fill <= REGION_FILL_LIMIT, f"region {name}: members fill {fill:.2f} of it, at most {REGION_FILL_LIMIT}")
        foreign = strays.get("none", [])
        check(not foreign, f"no cell outside the units is fenced" + (f", {len(foreign)} are ({foreign[0]})" if foreign else ""))

        # Where the plan puts the regions
        if "compaction" in boxes:
            west, bottom, east, top = boxes["compaction"][0]
            in_gap = west >= box["LS1"].xMax() + halo - 1 and east <= box["LS4"].xMin() - halo + 1
            under_events = (top == box["ES0"].yMin() - halo and west <= box["ES0"].xMin()
                            and east >= box["ES1"].xMax())
            lanes_top = max((boxes[f"lane_{lane}"][0][3] for lane in range(LANES) if f"lane_{lane}" in boxes),
                            default=core.yMin())
            check(len(boxes["compaction"]) == 1 and in_gap and under_events and bottom > lanes_top,
                  f"compaction region {west / dbu:.0f} to {east / dbu:.0f} um by {bottom / dbu:.0f} to "
                  f"{top / dbu:.0f} um: in the centre gap, against the pin edges of ES0 and ES1, above the lanes")
        for index in range(LINK_BUFFERS):
            name = f"link_buffer_{index}"
            macro_box = box[f"LS{index}"]
            if name not in boxes:
                continue
            against = all(item[3] == macro_box.yMin() - halo and min(item[2], macro_box.xMax()) - max(item[0], macro_box.xMin())
                          >= 0.8 * (macro_box.xMax() - macro_box.xMin()) for item in boxes[name])
            check(against, f"region {name} against the pin edge of LS{index}")
        for lane in range(LANES):
            name = f"lane_{lane}"
            pins = [block.findBTerm(f"link_data[{16 * lane + index}]") for index in range(16)]
            pins.append(block.findBTerm(f"link_valid[{lane}]"))
            xs = [port_box(bterm)[0].xMin() for bterm in pins if bterm is not None and port_box(bterm)[0] is not None]
            if name not in boxes or len(xs) != 17:
                continue
            above = any(item[1] == core.yMin() and item[0] <= min(xs) and max(xs) <= item[2] for item in boxes[name])
            check(above, f"region {name} above its link pins")

    # PINS
    sides = {}
    layers = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin, layer = port_box(bterm)
        if pin is None:
            check(False, f"port {bterm.getName()} placed")
            continue
        layers[bterm.getName()] = layer
        if pin.yMin() <= die.yMin():
            side = "south"
        elif pin.yMax() >= die.yMax():
            side = "north"
        elif pin.xMin() <= die.xMin():
            side = "west"
        else:
            side = "east"
        sides[bterm.getName()] = (side, pin.xMin(), pin.yMin())
    wrong = []
    for name, (side, x, y) in sides.items():
        if name.startswith(("link_data", "link_valid")):
            wanted = "south"
        elif name.startswith("m_axis_"):
            wanted = "north"
        else:
            wanted = "west"
        if side != wanted:
            wrong.append(f"{name} on {side}")
    check(not wrong, "ports on their edges" + (f": {', '.join(wrong[:8])}" if wrong else ""))
    check(all(layer in SIGNAL_LAYER_NAMES for layer in layers.values()), "pins on Metal2 to Metal5")

    order = []
    for lane in range(12):
        order += [f"link_data[{16 * lane + index}]" for index in range(16)] + [f"link_valid[{lane}]"]
    south_pins = sorted((x, name) for name, (side, x, y) in sides.items() if side == "south")
    check([name for x, name in south_pins] == order, "link pins in lane order, 17 together from the west")
    if args.pin_order:
        with open(args.pin_order) as handle:
            rows = [row for row in csv.DictReader(line for line in handle if not line.startswith("#"))]
        table = [row["port"] for row in rows]
        moved = [row["port"] for row in rows
                 if row["port"] in sides and abs(sides[row["port"]][1] / dbu + 0.1 - float(row["x_um"])) > 0.2]
        check(table == order and not moved, f"link pins where the pin order table puts them ({len(moved)} moved)")
    stream = [name for name, (side, x, y) in sides.items() if name.startswith("m_axis_")]
    between = all(box["ES0"].xMax() < sides[name][1] < box["ES1"].xMin() for name in stream)
    check(between, "stream pins between ES0 and ES1")

    # ROUTING LAYERS
    settings = dict(re.findall(r"^export\s+(\w+)\s*\??=\s*(.*?)\s*$", open(args.config).read(), re.M))
    check((settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == SIGNAL_LAYERS,
          f"routing layers {settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}")
    top_metal2 = sum(1 for net in block.getNets() for swire in net.getSWires() for shape in swire.getWires()
                     if shape.getTechLayer() is not None and shape.getTechLayer().getName() == "TopMetal2")
    check(top_metal2 == 0, f"{top_metal2} supply shapes on TopMetal2")
    supply_pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms()
                         if bterm.getSigType() in ("POWER", "GROUND")
                         for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    check(supply_pin_layers == {"TopMetal1"}, f"supply pins on {sorted(supply_pin_layers)}")

    # SCAN CHAINS
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"sg13g2_dfrbpq?_\d+$", inst.getMaster().getName())]
    check(not plain, f"{len(plain)} registers without scan")
    domain = {inst: clock_root(inst) for inst in flops}
    unclocked = [inst.getName() for inst, root in domain.items() if root not in CLOCK_PORTS]
    check(not unclocked, f"{len(unclocked)} scan flops without a clock port")
    visited = set()
    lengths = {}
    for index in range(SCAN_CHAINS):
        start = block.findBTerm(f"scan_in[{index}]")
        if not check(start is not None, f"scan_in[{index}] exists"):
            continue
        chain = []
        loads = scan_loads(start.getNet())
        ended = None
        while len(loads) == 1 and loads[0][0] == "flop" and loads[0][1] not in visited:
            inst = loads[0][1]
            visited.add(inst)
            chain.append(inst)
            loads = scan_loads(inst.findITerm("Q").getNet())
        if len(loads) == 1 and loads[0][0] == "port":
            ended = loads[0][1].getName()
        clocks = {domain[inst] for inst in chain}
        ok = (ended == f"scan_out[{index}]" and len(chain) > 0 and len(clocks) == 1)
        check(ok, f"chain {index}: {len(chain)} flops on {sorted(clocks)} to {ended}")
        if chain:
            check(not first_stage(chain[-1], domain),
                  f"chain {index} does not end on a synchronizer's first stage")
            lengths.setdefault(next(iter(clocks)), []).append(len(chain))
    check(len(visited) == len(flops), f"{len(visited)} of {len(flops)} scan flops on a chain")
    for clock, values in sorted(lengths.items()):
        check(max(values) - min(values) <= 2,
              f"{clock}: {len(values)} chains of {min(values)} to {max(values)} flops")
    return report()


def report():
    for text in passes:
        print(f"PASS {text}")
    for text in failures:
        print(f"FAIL {text}")
    print(f"check_floorplan: {len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
