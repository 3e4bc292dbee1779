#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

import odb

# OUTLINE
# Fixed at RTL freeze from the netlist of run 9: 44% starting utilization at
# 5:1 (specification, Area and outline).
CORE_WIDTH = 4579.68
CORE_HEIGHT = 914.76
ROW_HEIGHT = 3.78
SITE_WIDTH = 0.48
MARGIN_X = 9.6
MARGIN_Y = 7.56

# MACRO PLAN
SRAM_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
HALO = 10.0
STRIP_GAP = 20.0                 # between neighbours in a strip, all keep-out
EVENT_GAP = 125.0                # between ES0 and ES1, for the stream pins
SOUTH_BAND_SHARE = 200.0 / 554.0 # south band of the height left by the strips

# PINS
LANES = 12
LINK_PITCH = 1.92                # four Metal2 tracks
STREAM_PITCH = 1.44              # three Metal2 tracks
EDGE_LAYER = {"south": "Metal2", "north": "Metal2", "west": "Metal3"}
PIN_SIZE = {"Metal2": (0.20, 0.80), "Metal3": (0.80, 0.20)}


def snap(value, grid):
    return round(value / grid) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database, database.getChip().getBlock()


def find_master(database, name):
    for library in database.getLibs():
        master = library.findMaster(name)
        if master:
            return master
    return None


def netlist_area(database, block):
    """Standard-cell and macro area in um2, as the floorplan will hold them."""
    dbu = block.getDbUnitsPerMicron()
    cells = macros = 0.0
    cell_count = flop_count = buffer_count = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macros += area
            continue
        name = master.getName()
        # ABC buffers are removed at the floorplan, so they do not count
        if re.match(r"sg13g2_buf_\d+$", name):
            buffer_count += 1
            continue
        # Every register becomes its scan twin at the floorplan
        if re.match(r"sg13g2_dfrbpq?_\d+$", name):
            twin = find_master(database, name.replace("sg13g2_", "sg13g2_s", 1))
            if twin is None:
                sys.exit(f"floorplan.py: no scan twin for {name}")
            area = twin.getWidth() * twin.getHeight() / dbu / dbu
            flop_count += 1
        cells += area
        cell_count += 1
    return cells, macros, cell_count, flop_count, buffer_count


def pin_edge(master):
    """Edge of the macro that holds its signal pins, from the LEF geometry."""
    height = master.getHeight()
    lows = highs = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                if box.yMin() <= 0.1 * height:
                    lows += 1
                elif box.yMax() >= 0.9 * height:
                    highs += 1
    if lows and not highs:
        return "south"
    if highs and not lows:
        return "north"
    sys.exit(f"floorplan.py: signal pins of {master.getName()} are not on one edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="synthesized database (1_synth.odb)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    database, block = load_block(args.odb)
    dbu = block.getDbUnitsPerMicron()

    # OUTLINE
    cells, macros, cell_count, flop_count, buffer_count = netlist_area(database, block)
    core_height = CORE_HEIGHT
    core_width = CORE_WIDTH
    core = (MARGIN_X, MARGIN_Y, MARGIN_X + core_width, MARGIN_Y + core_height)
    die = (0.0, 0.0, core[2] + MARGIN_X, core[3] + MARGIN_Y)
    utilization = (cells + macros) / (core_width * core_height)

    # MACRO STRIPS
    sram = find_master(database, SRAM_MASTER)
    if sram is None:
        sys.exit(f"floorplan.py: {SRAM_MASTER} is not in the database")
    width = sram.getWidth() / dbu
    height = sram.getHeight() / dbu
    edge = pin_edge(sram)
    # Both strips face their pins south: the south strip to the south band, the
    # north strip to the middle channel.
    orient = "R0" if edge == "south" else "MX"

    free_height = core_height - 2 * height
    south_band = snap(SOUTH_BAND_SHARE * free_height, ROW_HEIGHT)
    south_y = core[1] + south_band
    north_y = core[3] - height
    middle_channel = north_y - (south_y + height)
    centre = snap(core[0] + core_width / 2, SITE_WIDTH)

    sites = {
        "LS0": core[0],
        "LS1": core[0] + width + STRIP_GAP,
        "LS4": core[2] - 2 * width - STRIP_GAP,
        "LS5": core[2] - width,
        "ES0": centre - EVENT_GAP / 2 - width,
        "ES1": centre + EVENT_GAP / 2,
    }
    sites["LS2"] = sites["ES0"] - STRIP_GAP - width
    sites["LS3"] = sites["ES1"] + width + STRIP_GAP
    rows = {"LS0": south_y, "LS1": south_y, "LS4": south_y, "LS5": south_y,
            "LS2": north_y, "ES0": north_y, "ES1": north_y, "LS3": north_y}
    sites = {role: snap(x, 0.005) for role, x in sites.items()}
    centre_gap = sites["LS4"] - (sites["LS1"] + width)
    if sites["LS2"] < core[0] or sites["LS3"] + width > core[2]:
        sys.exit("floorplan.py: the north strip does not fit the core width")
    if centre_gap < 2 * HALO:
        sys.exit("floorplan.py: the south strip leaves no centre gap")

    # PORTS BY EDGE
    ports = sorted(bterm.getName() for bterm in block.getBTerms())
    placements = {}

    def place(name, edge_name, position):
        layer = EDGE_LAYER[edge_name]
        if edge_name in ("south", "north"):
            x = snap(position, 0.48)
            y = die[1] if edge_name == "south" else die[3]
        else:
            x, y = die[0], snap(position, 0.42)
        placements[name] = (edge_name, layer, x, y)

    def bit(name):
        found = re.search(r"\[(\d+)\]$", name)
        return int(found.group(1)) if found else None

    # South: each lane's 17 pins together, lane 0 at the west end
    lane_slot = core_width / LANES
    link_rows = []
    for lane in range(LANES):
        names = [f"link_data[{16 * lane + index}]" for index in range(16)]
        names.append(f"link_valid[{lane}]")
        middle = core[0] + (lane + 0.5) * lane_slot
        for index, name in enumerate(names):
            if name not in ports:
                sys.exit(f"floorplan.py: port {name} is missing")
            place(name, "south", middle + (index - 8) * LINK_PITCH)
            link_rows.append((lane, index, name))

    # North: stream pins between ES0 and ES1, bits 31:0 on the ES0 side
    stream = [f"m_axis_tdata[{index}]" for index in range(32)]
    stream += ["m_axis_tvalid", "m_axis_tlast", "m_axis_tready"]
    stream += [f"m_axis_tdata[{index}]" for index in range(32, 64)]
    gap_left = sites["ES0"] + width + HALO
    gap_right = sites["ES1"] - HALO
    span = (len(stream) - 1) * STREAM_PITCH
    if span > gap_right - gap_left:
        sys.exit("floorplan.py: the stream pins do not fit between ES0 and ES1")
    start = (gap_left + gap_right - span) / 2
    for index, name in enumerate(stream):
        if name not in ports:
            sys.exit(f"floorplan.py: port {name} is missing")
        place(name, "north", start + index * STREAM_PITCH)

    # West: link clock and reset low, core clock in the middle channel, scan pairs between
    west = ["link_rst_n", "link_clk"]
    for chain in range(8):
        west += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    west += ["scan_en", "test_mode", "core_rst_n", "core_clk"]
    for chain in range(8, 16):
        west += [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    # The west edge is free except beside a macro within reach of it
    blocked = sorted((rows[role] - HALO, rows[role] + height + HALO)
                     for role, x in sites.items() if x - core[0] < 2 * HALO)
    intervals, low = [], core[1] + HALO
    for bottom, top in blocked:
        if bottom > low:
            intervals.append((low, bottom))
        low = max(low, top)
    if core[3] - HALO > low:
        intervals.append((low, core[3] - HALO))
    total = sum(top - bottom for bottom, top in intervals)
    step = total / len(west)
    for index, name in enumerate(west):
        if name not in ports:
            sys.exit(f"floorplan.py: port {name} is missing")
        distance = (index + 0.5) * step
        for bottom, top in intervals:
            if distance <= top - bottom:
                place(name, "west", bottom + distance)
                break
            distance -= top - bottom

    unplaced = [name for name in ports if name not in placements]
    if unplaced:
        sys.exit(f"floorplan.py: no edge for ports {' '.join(unplaced)}")

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "outline.mk"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py from the synthesized netlist\n")
        handle.write(f"export DIE_AREA = {' '.join(um(v) for v in die)}\n")
        handle.write(f"export CORE_AREA = {' '.join(um(v) for v in core)}\n")

    with open(os.path.join(args.out, "link_pin_order.csv"), "w") as handle:
        handle.write("# Generated by flow/floorplan.py: south-edge link pins, west to east\n")
        handle.write("lane,position,port,edge,layer,x_um\n")
        for lane, index, name in link_rows:
            edge_name, layer, x, y = placements[name]
            handle.write(f"{lane},{index},{name},{edge_name},{layer},{um(x)}\n")

    tcl = []
    emit = tcl.append
    emit("# Generated by flow/floorplan.py from the synthesized netlist")
    emit(f"# cells {um(cells)} um2 ({cell_count} cells, {flop_count} scan flops), "
         f"macros {um(macros)} um2, utilization {utilization:.4f}")
    emit("")
    emit("# OUTLINE")
    emit(f"initialize_floorplan -die_area {{{' '.join(um(v) for v in die)}}} "
         f"-core_area {{{' '.join(um(v) for v in core)}}} -site CoreSite")
    emit("source $::env(MAKE_TRACKS)")
    emit("")
    emit("# MACROS")
    emit("# The SRAMs are found by master and instance name and placed by the role")
    emit("# that the name gives: LS k holds lanes 2k and 2k+1, ES0 and ES1 the event rows.")
    emit("set block [ord::get_db_block]")
    emit("set dbu [$block getDbUnitsPerMicron]")
    emit(f"set sram_master {SRAM_MASTER}")
    emit(f"set halo {um(HALO)}")
    emit("set macro_sites {")
    for role in ("LS0", "LS1", "LS4", "LS5", "LS2", "ES0", "ES1", "LS3"):
        emit(f"    {role} {{{um(sites[role])} {um(rows[role])} {orient}}}")
    emit("}")
    emit(f"set core {{{' '.join(um(v) for v in core)}}}")
    emit("set placed {}")
    emit("foreach inst [$block getInsts] {")
    emit("    if {[[$inst getMaster] getName] ne $sram_master} continue")
    emit("    set name [$inst getName]")
    emit("    if {[regexp {u_link_buffer\\\\?\\[(\\d+)\\\\?\\]} $name -> pair]} {")
    emit("        set role LS$pair")
    emit("    } elseif {[regexp {u_event_buffer.*u_sram_lo} $name]} {")
    emit("        set role ES0")
    emit("    } elseif {[regexp {u_event_buffer.*u_sram_hi} $name]} {")
    emit("        set role ES1")
    emit("    } else {")
    emit("        error \"floorplan: SRAM $name has no place in the plan\"")
    emit("    }")
    emit("    if {![dict exists $macro_sites $role] || $role in $placed} {")
    emit("        error \"floorplan: SRAM $name ($role) is not expected\"")
    emit("    }")
    emit("    lassign [dict get $macro_sites $role] x y orient")
    emit("    $inst setOrient $orient")
    emit("    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]")
    emit("    $inst setPlacementStatus FIRM")
    emit("    lappend placed $role")
    emit("")
    emit("    # Keep-out ring of standard cells around the macro")
    emit("    set box [$inst getBBox]")
    emit("    lassign $core core_lx core_ly core_ux core_uy")
    emit("    set lx [expr {max($core_lx, [$box xMin] / double($dbu) - $halo)}]")
    emit("    set ly [expr {max($core_ly, [$box yMin] / double($dbu) - $halo)}]")
    emit("    set ux [expr {min($core_ux, [$box xMax] / double($dbu) + $halo)}]")
    emit("    set uy [expr {min($core_uy, [$box yMax] / double($dbu) + $halo)}]")
    emit("    odb::dbBlockage_create $block [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \\")
    emit("        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]")
    emit("    puts \"floorplan: $role $name at $x $y $orient\"")
    emit("}")
    emit("if {[llength $placed] != [dict size $macro_sites]} {")
    emit("    error \"floorplan: placed [llength $placed] SRAMs, the plan has [dict size $macro_sites]\"")
    emit("}")
    for edge_name, title in (("south", "SOUTH PINS: LINKS IN LANE ORDER"),
                             ("north", "NORTH PINS: STREAM BETWEEN ES0 AND ES1"),
                             ("west", "WEST PINS: CLOCKS, RESETS AND SCAN")):
        emit("")
        emit(f"# {title}")
        names = [name for name, value in placements.items() if value[0] == edge_name]
        names.sort(key=lambda name: placements[name][2] if edge_name != "west" else placements[name][3])
        for name in names:
            _, layer, x, y = placements[name]
            size = PIN_SIZE[layer]
            emit(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{um(x)} {um(y)}}} "
                 f"-pin_size {{{um(size[0])} {um(size[1])}}} -force_to_die_boundary")
    emit("")
    emit("# EVERY PORT PLACED")
    emit("foreach bterm [$block getBTerms] {")
    emit("    if {[$bterm getFirstPinPlacementStatus] eq \"NONE\"} {")
    emit("        error \"floorplan: port [$bterm getName] has no pin\"")
    emit("    }")
    emit("}")
    with open(os.path.join(args.out, "floorplan.tcl"), "w") as handle:
        handle.write("\n".join(tcl) + "\n")

    print(f"floorplan: cells {cells:.0f} um2 ({cell_count} cells, {flop_count} flops, "
          f"{buffer_count} buffers left out), macros {macros:.0f} um2")
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um "
          f"(aspect {core_width / core_height:.2f}), die {die[2]:.2f} x {die[3]:.2f} um, "
          f"utilization {100 * utilization:.2f}%")
    print(f"floorplan: SRAM pins on the {edge} edge, orientation {orient}; south band "
          f"{south_band:.2f} um, middle channel {middle_channel:.2f} um, centre gap {centre_gap:.2f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
