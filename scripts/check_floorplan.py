#!/usr/bin/env python3
# Floorplan and scan checks

import argparse
import json
import os
import pathlib
import re
import sys
import tomllib

try:
    import odb
except ImportError:
    # Run again inside OpenROAD, whose Python has the database module
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-exit", __file__, *sys.argv[1:]])

# Targets from the floorplan of the specification
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
CHANNEL_MAX = 12.0
STRIP_MIN = 6.0
SPINE = (25.0, 33.0)
SIDE_SPAN = (100.0, 140.0)
SIDE_CENTRE = 5.0
CLOCK_CENTRE = 5.0
SRAM_CHANNEL = (12.0, 20.0)
CHAIN_MAX = 1600
BAND_PERIOD = 96
BAND_FREE = 32
PARTITION_TOP = "M6"
TOP_TOP = "M7"
SUPPLY_ONLY = ("M8", "M9")
GRID = 0.192
CHANNELS = 8
COLUMNS = 4
CLK_CHAINS = 5

# Synchronizers and asynchronous inputs
FIRST_STAGE = re.compile(r"(^|[./])meta($|[$\[._\\])")
TOP_ASYNC_PORTS = ("rst_n", "ring_rst_n")

failures = []


def report(name, ok, detail):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def settings(path):
    """The exported variables of an ORFS design configuration."""
    found = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            found[match.group(1)] = match.group(2)
    return found


def load(path):
    if not pathlib.Path(path).is_file():
        sys.exit(f"check_floorplan: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db, db.getChip().getBlock()


def um(value):
    return value / 1000.0


def overlaps(a, b, margin=(0, 0)):
    return (a.xMin() < b.xMax() + margin[0] and b.xMin() - margin[0] < a.xMax()
            and a.yMin() < b.yMax() + margin[1] and b.yMin() - margin[1] < a.yMax())


def is_block(inst):
    return inst.getMaster().getType() == "BLOCK"


def pin_boxes(bterm):
    return [box for pin in bterm.getBPins() for box in pin.getBoxes()]


def signal_ports(block):
    return [port for port in block.getBTerms() if port.getSigType() not in ("POWER", "GROUND")]


def channel_index(name):
    match = re.search(r"(\d+)\D*$", name)
    return int(match.group(1)) if match else None


# Netlist tracing

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def is_buffer(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def clock_port(iterm):
    """The port that clocks a pin, through buffers, inverters and clock gates."""
    net = iterm.getNet()
    for _ in range(200):
        if net is None:
            return None
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif is_buffer(inst):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def scan_loads(net):
    """Scan inputs that a net reaches through buffers: flop SI pins, partition
    scan inputs and output ports."""
    found = []
    pending = [net]
    while pending:
        net = pending.pop()
        for port in net.getBTerms():
            if port.getIoType() == "OUTPUT" and port.getName().startswith("scan_out["):
                found.append(("port", port))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getMaster().getName().startswith("SDF") and pin == "SI":
                found.append(("flop", inst))
            elif is_block(inst) and pin.startswith("scan_in["):
                found.append(("block", iterm))
            elif is_buffer(inst):
                out = inst.findITerm("Y").getNet()
                if out is not None:
                    pending.append(out)
    return found


def trace_chain(block, start_net):
    """Walk a chain from a net to the output port that ends it. Returns the
    steps ('flop', inst) and ('block', inst, chain), and the port or a fault."""
    steps = []
    net = start_net
    seen = set()
    while net is not None:
        loads = scan_loads(net)
        if len(loads) != 1:
            return steps, None, f"the chain forks or stops after {len(steps)} steps ({len(loads)} scan loads)"
        kind, item = loads[0]
        if kind == "port":
            return steps, item.getName(), None
        if kind == "flop":
            if item.getName() in seen:
                return steps, None, f"the chain loops at {item.getName()}"
            seen.add(item.getName())
            steps.append(("flop", item))
            net = item.findITerm("QN").getNet()
        else:
            inst = item.getInst()
            bit = int(re.search(r"\[(\d+)\]", item.getMTerm().getName()).group(1))
            steps.append(("block", inst, bit))
            net = inst.findITerm(f"scan_out[{bit}]").getNet()
    return steps, None, f"the chain stops at an unconnected output after {len(steps)} steps"


def first_stage(inst, async_ports):
    """A flop that takes a crossing: a synchronizer's meta stage, or one whose D
    comes through buffers from a flop of another clock or from an asynchronous
    input, such as a handshake's data register."""
    if FIRST_STAGE.search(inst.getName()):
        return True
    clock = clock_port(inst.findITerm("CLK"))
    net = inst.findITerm("D").getNet()
    for _ in range(50):
        if net is None:
            return False
        ports = [port.getName() for port in net.getBTerms()]
        if ports:
            return ports[0] in async_ports
        source = driver(net)
        if source is None:
            return False
        other = source.getInst()
        if is_buffer(other):
            net = other.findITerm("A").getNet()
            continue
        if is_block(other) or other.findITerm("CLK") is None or other.getMaster().getName().startswith("ICG"):
            return False
        if other.getMaster().isSequential():
            return clock_port(other.findITerm("CLK")) != clock
        return False
    return False


def wire_layers(wire):
    """Layers of a routed wire's segments."""
    names = set()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            return names
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RECT):
            names.add(decoder.getLayer().getName())


def scan_flops(block):
    flops, plain = [], []
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_block(inst) or not master.isSequential() or master.getName().startswith("ICG"):
            continue
        (flops if master.getName().startswith("SDF") else plain).append(inst)
    return flops, plain


# Faults for the self-test, planted in memory in a good floorplan

def find_inst(block, edit):
    for inst in block.getInsts():
        if "partition" in edit and is_block(inst) and channel_index(inst.getName()) == edit["partition"]:
            return inst
        if "match" in edit and re.search(edit["match"], inst.getName()):
            return inst
    raise SystemExit(f"check_floorplan: the case names no instance of {edit}")


def apply_case(case, blocks, configs):
    for edit in case["edits"]:
        block = blocks.get(edit.get("db"))
        if edit["op"] == "setting":
            configs[edit["config"]][edit["name"]] = edit["value"]
        elif edit["op"] == "orient":
            inst = find_inst(block, edit)
            inst.setPlacementStatus("PLACED")
            inst.setOrient(edit["orient"])
        elif edit["op"] == "move":
            inst = find_inst(block, edit)
            x, y = inst.getLocation()
            inst.setPlacementStatus("PLACED")
            inst.setLocation(x + round(edit["dx"] * 1000), y + round(edit["dy"] * 1000))
        elif edit["op"] == "pin_edge":
            port = block.findBTerm(edit["port"])
            die = block.getDieArea()
            box = pin_boxes(port)[0]
            layer, width, y0, y1 = box.getTechLayer(), box.xMax() - box.xMin(), box.yMin(), box.yMax()
            for pin in list(port.getBPins()):
                odb.dbBPin.destroy(pin)
            pin = odb.dbBPin.create(port)
            odb.dbBox.create(pin, layer, die.xMax() - width, y0, die.xMax(), y1)
        elif edit["op"] == "cut_scan":
            loads = scan_loads(block.findBTerm(edit["port"]).getNet())
            loads[0][1].findITerm("SI").disconnect()
        else:
            raise SystemExit(f"check_floorplan: unknown edit {edit['op']}")
        print(f"case: {edit['op']} in {edit.get('db', edit.get('config'))}: {edit}", flush=True)


# Partition checks

def check_partition(synth_block, block, lef, blockages, config):
    # Starting utilization: the synthesized cells and the SRAMs over the placed core
    core = block.getCoreArea()
    core_area = (core.xMax() - core.xMin()) * (core.yMax() - core.yMin())
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in synth_block.getInsts())
    utilization = 100.0 * area / core_area
    report("partition.utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
           f"{utilization:.1f}% from synthesis over a core of {core_area / 1e6:.0f} um2, "
           f"target {UTILIZATION}% +- {UTILIZATION_TOLERANCE}")

    # Keep-outs around the SRAMs
    srams = [inst for inst in block.getInsts() if is_block(inst)]
    halo = [round(float(v) * 1000) for v in config.get("MACRO_PLACE_HALO", "0 0").split()]
    inside = [inst.getName() for inst in block.getInsts() if not is_block(inst) and inst.isPlaced()
              and any(overlaps(inst.getBBox(), sram.getBBox(), halo) for sram in srams)]
    report("partition.keepouts", not inside and min(halo) >= 1000,
           f"{len(inside)} cells inside the {um(halo[0]):.2f} x {um(halo[1]):.2f} um keep-outs of {len(srams)} SRAMs"
           + (f", first {inside[0]}" if inside else ""))

    # Facing SRAM pairs against the far edge
    srams.sort(key=lambda inst: inst.getBBox().xMin())
    faults = []
    if len(srams) != 4:
        faults.append(f"{len(srams)} SRAMs, expected 4")
    sides = {}
    for sram in srams:
        box = sram.getBBox()
        pins = [iterm.getBBox() for iterm in sram.getITerms() if iterm.getSigType() not in ("POWER", "GROUND")]
        middle = sum((pin.xMin() + pin.xMax()) / 2 for pin in pins) / max(1, len(pins))
        sides[sram.getName()] = "east" if middle > (box.xMin() + box.xMax()) / 2 else "west"
        if (box.yMin() + box.yMax()) / 2 > (core.yMin() + core.yMax()) / 2:
            faults.append(f"{sram.getName()} is not in the half away from the pin edge")
    gaps = []
    for left, right in zip(srams[0::2], srams[1::2]):
        if sides[left.getName()] != "east" or sides[right.getName()] != "west":
            faults.append(f"{left.getName()} ({left.getOrient()}) and {right.getName()} ({right.getOrient()}) do not face")
        gap = um(right.getBBox().xMin() - left.getBBox().xMax())
        gaps.append(gap)
        if not SRAM_CHANNEL[0] <= gap <= SRAM_CHANNEL[1]:
            faults.append(f"channel of {gap:.2f} um between {left.getName()} and {right.getName()}")
    report("partition.sram_pairs", not faults,
           "; ".join(faults) if faults else
           f"pairs face each other across {', '.join(f'{g:.2f}' for g in gaps)} um, "
           + ", ".join(f"{s.getName()} {s.getOrient()}" for s in srams))

    # Every signal pin on the spine edge, broadcast pins west of flush pins
    die = block.getDieArea()
    off = [port.getName() for port in signal_ports(block)
           if not any(box.yMax() == die.yMax() for box in pin_boxes(port))]
    broadcast = [box.xMax() for port in signal_ports(block) if port.getName().startswith("bc_") for box in pin_boxes(port)]
    flush = [box.xMin() for port in signal_ports(block) if port.getName().startswith("fl_") for box in pin_boxes(port)]
    ordered = broadcast and flush and max(broadcast) < min(flush)
    report("partition.pin_sides", not off and ordered,
           f"{len(off)} signal pins off the spine edge" + (f" ({off[0]})" if off else "")
           + (", broadcast pins west of flush pins" if ordered else ", broadcast and flush pins interleave"))

    # Routing layers: M6 at most, supplies included
    tech = block.getTech()
    limit = tech.findLayer(PARTITION_TOP).getRoutingLevel()
    high = {box.getTechLayer().getName() for port in block.getBTerms() for box in pin_boxes(port)
            if box.getTechLayer().getRoutingLevel() > limit}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getRoutingLevel() > limit:
                    high.add(box.getTechLayer().getName())
    setting = config.get("MAX_ROUTING_LAYER")
    report("partition.layers", setting == PARTITION_TOP and not high,
           f"MAX_ROUTING_LAYER {setting}, shapes above {PARTITION_TOP}: {sorted(high) or 'none'}")

    # Free M6 bands: one third of the tracks, in bands of 32 in every 96, open in the abstract and its blockages
    layer = tech.findLayer("M6")
    tracks = sorted(block.findTrackGrid(layer).getGridY())
    shapes = lef_shapes(lef, "M6") + blockage_shapes(blockages, "M6")
    half = layer.getWidth() / 2
    free = [not any(y0 < t + half and t - half < y1 for y0, y1 in shapes) for t in tracks]
    supply = [(box.yMin(), box.yMax()) for net in block.getNets() if net.isSpecial()
              for swire in net.getSWires() for box in swire.getWires()
              if not box.isVia() and box.getTechLayer() == layer]
    crossed = sum(1 for t, f in zip(tracks, free) if f and any(y0 < t + half and t - half < y1 for y0, y1 in supply))
    runs = runs_of(free)
    whole = [run for run in runs[1:-1]] if len(runs) > 2 else runs
    periods = len(tracks) // BAND_PERIOD
    bands_ok = (sum(free) >= periods * BAND_FREE and all(length >= BAND_FREE for state, length in whole if state)
                and all(length <= BAND_PERIOD - BAND_FREE for state, length in whole if not state))
    report("partition.free_bands", bands_ok and crossed == 0,
           f"{sum(free)} of {len(tracks)} M6 tracks free in the abstract, in runs of "
           f"{sorted({length for state, length in whole if state})}, {crossed} free tracks under supply straps")


def blockage_shapes(path, layer):
    """Y extents of the routing obstructions of one layer that the top lays over a partition."""
    if not pathlib.Path(path).is_file():
        sys.exit(f"check_floorplan: {path} is missing")
    shapes = []
    for match in re.finditer(r"\{(\w+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\}",
                             pathlib.Path(path).read_text()):
        if match.group(1) == layer:
            shapes.append((round(float(match.group(4)) * 1000), round(float(match.group(6)) * 1000)))
    return shapes


def lef_shapes(path, layer):
    """Y extents of every shape of one layer in a LEF, pins and obstructions."""
    if not pathlib.Path(path).is_file():
        sys.exit(f"check_floorplan: {path} is missing")
    shapes = []
    current = None
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            current = words[1]
        elif words[0] == "RECT" and current == layer:
            numbers = [float(w) for w in words[1:] if re.match(r"-?[\d.]+$", w)]
            shapes.append((round(numbers[1] * 1000), round(numbers[3] * 1000)))
    return shapes


def runs_of(flags):
    runs = []
    for flag in flags:
        if runs and runs[-1][0] == flag:
            runs[-1][1] += 1
        else:
            runs.append([flag, 1])
    return [tuple(run) for run in runs]


def partition_chains(block, prefix):
    """Trace the partition's own chains; returns {chain: (clock, length, last flop)}."""
    chains = {}
    faults = []
    flops, plain = scan_flops(block)
    visited = set()
    ports = sorted((port for port in block.getBTerms() if re.match(r"scan_in\[\d+\]$", port.getName())),
                   key=lambda port: channel_index(port.getName()))
    for port in ports:
        bit = channel_index(port.getName())
        steps, end, fault = trace_chain(block, port.getNet())
        if fault or end != f"scan_out[{bit}]":
            faults.append(f"chain {bit}: {fault or f'ends at {end}'}")
            continue
        members = [step[1] for step in steps]
        visited.update(inst.getName() for inst in members)
        clocks = {clock_port(inst.findITerm("CLK")) for inst in members}
        chains[bit] = (clocks, len(members), members[-1] if members else None)
    judge_chains(prefix, chains, faults, flops, plain, visited, (), expected=6)
    return chains


def judge_chains(prefix, chains, faults, flops, plain, visited, async_ports, expected, extra=""):
    for bit, (clocks, length, last) in sorted(chains.items()):
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {bit} has clocks {sorted(map(str, clocks))}")
        if length > CHAIN_MAX:
            faults.append(f"chain {bit} has {length} flops")
        if last is not None and first_stage(last, async_ports):
            faults.append(f"chain {bit} ends on {last.getName()}, which takes a crossing")
    loose = [inst.getName() for inst in flops if inst.getName() not in visited]
    if loose:
        faults.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")
    if plain:
        faults.append(f"{len(plain)} flops without scan, first {plain[0].getName()}")
    if len(chains) != expected:
        faults.append(f"{len(chains)} chains traced, expected {expected}")
    lengths = [length for _, length, _ in chains.values()]
    report(f"{prefix}.scan", not faults,
           "; ".join(faults[:6]) if faults else
           f"{len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}{extra}, one clock each, "
           "none ends on a flop that takes a crossing")


# Top checks

def check_top(block, config, channel_block, channel_chains, sources):
    die = block.getDieArea()
    partitions = sorted((inst for inst in block.getInsts() if is_block(inst)), key=lambda inst: channel_index(inst.getName()))
    indices = [channel_index(inst.getName()) for inst in partitions]

    # Channel k at column k mod 4 and row k / 4, the south row R0 and the north row MX
    faults = []
    if indices != list(range(CHANNELS)):
        faults.append(f"partitions {indices}, expected 0 to 7")
    for inst in partitions:
        k = channel_index(inst.getName())
        want = "R0" if k < COLUMNS else "MX"
        if inst.getOrient() != want:
            faults.append(f"{inst.getName()} is {inst.getOrient()}, not {want}")
        if not inst.isFixed():
            faults.append(f"{inst.getName()} is not fixed")
    by_place = {}
    for inst in partitions:
        box = inst.getBBox()
        by_place[channel_index(inst.getName())] = box
    if len(by_place) == CHANNELS:
        for k in range(CHANNELS):
            column, row = k % COLUMNS, k // COLUMNS
            if column and by_place[k].xMin() <= by_place[k - 1].xMin():
                faults.append(f"channel {k} is not east of channel {k - 1}")
            if row and by_place[k].yMin() <= by_place[k - COLUMNS].yMax():
                faults.append(f"channel {k} is not north of channel {k - COLUMNS}")
            if row and by_place[k].xMin() != by_place[k - COLUMNS].xMin():
                faults.append(f"channel {k} is not above channel {k - COLUMNS}")
    report("top.partitions", not faults, "; ".join(faults[:4]) if faults else
           "eight partitions in two rows of four, channel k at column k mod 4, south row R0, north row MX")
    if len(by_place) != CHANNELS:
        return

    # Channels, strips and spine
    south = [by_place[k] for k in range(COLUMNS)]
    north = [by_place[k] for k in range(COLUMNS, CHANNELS)]
    channels = [um(b.xMin() - a.xMax()) for row in (south, north) for a, b in zip(row, row[1:])]
    report("top.channels", all(0 < width <= CHANNEL_MAX for width in channels),
           f"channels {sorted(set(round(w, 3) for w in channels))} um, at most {CHANNEL_MAX}")
    strips = {
        "west": um(min(b.xMin() for b in south + north) - die.xMin()),
        "east": um(die.xMax() - max(b.xMax() for b in south + north)),
        "south": um(min(b.yMin() for b in south) - die.yMin()),
        "north": um(die.yMax() - max(b.yMax() for b in north)),
    }
    spine = um(min(b.yMin() for b in north) - max(b.yMax() for b in south))
    report("top.strips", all(width >= STRIP_MIN for width in strips.values()) and SPINE[0] <= spine <= SPINE[1],
           ", ".join(f"{side} {width:.3f}" for side, width in strips.items())
           + f" um strips (at least {STRIP_MIN}), spine {spine:.3f} um ({SPINE[0]} to {SPINE[1]})")

    # Grid: column pitch on 0.192 um and a whole number of M7 strap pitches, and
    # every copy's M5 to M7 tracks on the top's
    tech = block.getTech()
    faults = []
    grid = round(GRID * 1000)
    pitches = {b.xMin() - a.xMin() for a, b in zip(south, south[1:])}
    for box in south + north:
        if box.xMin() % grid:
            faults.append(f"partition at x {um(box.xMin())} is off the {GRID} um grid")
    # The regular straps over the partition columns; the grid closes each side strip with one strap of its own
    # at the core's edge.
    columns = (min(box.xMin() for box in south + north), max(box.xMax() for box in south + north))
    straps = sorted({(box.xMin() + box.xMax()) // 2 for net in block.getNets() if net.getName() == "VDD"
                     for swire in net.getSWires() for box in swire.getWires()
                     if not box.isVia() and box.getTechLayer().getName() == "M7"
                     and columns[0] <= (box.xMin() + box.xMax()) // 2 <= columns[1]})
    steps = {b - a for a, b in zip(straps, straps[1:])}
    strap_pitch = min(steps) if steps else 0
    if len(steps) != 1:
        faults.append(f"M7 VDD straps are not evenly spaced: {sorted(um(s) for s in steps)[:4]}")
    for pitch in pitches:
        if pitch % grid or (strap_pitch and pitch % strap_pitch):
            faults.append(f"column pitch {um(pitch)} um is not a multiple of {GRID} and of the M7 strap pitch {um(strap_pitch)}")
    if straps and strap_pitch:
        phases = {(box.xMin() - straps[0]) % strap_pitch for box in south + north}
        if len(phases) != 1:
            faults.append("the partitions see different M7 straps")
    tracks_off = []
    for inst in partitions:
        box = inst.getBBox()
        height = box.yMax() - box.yMin()
        for name in ("M5", "M6", "M7"):
            layer = tech.findLayer(name)
            own = channel_block.findTrackGrid(channel_block.getTech().findLayer(name))
            top = set(block.findTrackGrid(layer).getGridX() if layer.getDirection() == "VERTICAL"
                      else block.findTrackGrid(layer).getGridY())
            if layer.getDirection() == "VERTICAL":
                moved = [box.xMin() + x for x in own.getGridX()]
            elif inst.getOrient() == "MX":
                moved = [box.yMin() + height - y for y in own.getGridY()]
            else:
                moved = [box.yMin() + y for y in own.getGridY()]
            missed = sum(1 for value in moved if value not in top)
            if missed:
                tracks_off.append(f"{inst.getName()} {name} {missed} tracks")
    faults.extend(f"off the top's tracks: {entry}" for entry in tracks_off[:4])
    report("top.grid", not faults, "; ".join(faults[:4]) if faults else
           f"column pitch {um(min(pitches)):.3f} um = {min(pitches) // strap_pitch} M7 strap pitches of "
           f"{um(strap_pitch):.3f} um, every copy's M5, M6 and M7 tracks on the top's")

    # No cell in the channels, the side strips or the partitions' keep-out
    halo = round(float(config.get("MACRO_ROWS_HALO_Y", "0")) * 1000)
    bands = [(min(b.yMin() for b in row) - halo, max(b.yMax() for b in row) + halo) for row in (south, north)]
    inside = [inst.getName() for inst in block.getInsts() if not is_block(inst) and inst.isPlaced()
              and any(inst.getBBox().yMin() < y1 and y0 < inst.getBBox().yMax() for y0, y1 in bands)]
    report("top.keepouts", not inside and halo >= 1000,
           f"{len(inside)} cells in the partition rows, channels and side strips or within "
           f"{um(halo):.2f} um of a partition" + (f", first {inside[0]}" if inside else ""))

    # Pin sides per interface
    spine_centre = (max(b.yMax() for b in south) + min(b.yMin() for b in north)) / 2
    faults = []
    sides = {"west": [], "east": []}
    for port in signal_ports(block):
        name = port.getName()
        want = ("west" if re.match(r"(host|cpl)_", name) else "east" if name.startswith("dram_")
                else "north" if name.startswith("pgm_") else "south")
        for box in pin_boxes(port):
            edge = ("west" if box.xMin() == die.xMin() else "east" if box.xMax() == die.xMax()
                    else "south" if box.yMin() == die.yMin() else "north" if box.yMax() == die.yMax() else "inside")
            if edge != want:
                faults.append(f"{name} on the {edge} edge, not {want}")
            if want in sides:
                sides[want].append((box.yMin() + box.yMax()) / 2)
                if box.getTechLayer().getName() not in ("M4", "M6"):
                    faults.append(f"{name} on {box.getTechLayer().getName()}, not M4 or M6")
            if name in ("clk", "ring_clk") and abs((box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2) > CLOCK_CENTRE * 1000:
                faults.append(f"{name} is not at the middle of the south edge")
    spans = []
    for side, ys in sides.items():
        if not ys:
            faults.append(f"no pins on the {side} edge")
            continue
        span, centre = um(max(ys) - min(ys)), um((max(ys) + min(ys)) / 2 - spine_centre)
        spans.append(f"{side} {len(ys)} pins over {span:.1f} um, {centre:+.1f} um from the spine centre")
        if not SIDE_SPAN[0] <= span <= SIDE_SPAN[1] or abs(centre) > SIDE_CENTRE:
            faults.append(f"{side} pins span {span:.1f} um, {centre:+.1f} um off the spine centre")
    report("top.pin_sides", not faults, "; ".join(faults[:4]) if faults else
           "host and completions west, DRAM east, events north, the rest south, clocks at the middle; " + "; ".join(spans))

    # Routing layers: M7 at most for signals, M8 and M9 for supplies alone
    limit = tech.findLayer(TOP_TOP).getRoutingLevel()
    faults = []
    setting = config.get("MAX_ROUTING_LAYER")
    if setting != TOP_TOP:
        faults.append(f"MAX_ROUTING_LAYER is {setting}")
    for port in signal_ports(block):
        for box in pin_boxes(port):
            if box.getTechLayer().getRoutingLevel() > limit:
                faults.append(f"pin {port.getName()} on {box.getTechLayer().getName()}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            faults.append(f"signal net {net.getName()} has special wires")
        wire = net.getWire()
        if wire is not None:
            for name in wire_layers(wire):
                if block.getTech().findLayer(name).getRoutingLevel() > limit:
                    faults.append(f"signal net {net.getName()} routed on {name}")
    supply_layers = sorted({box.getTechLayer().getName() for net in block.getNets()
                            if net.getSigType() in ("POWER", "GROUND")
                            for swire in net.getSWires() for box in swire.getWires() if not box.isVia()})
    report("top.layers", not faults, "; ".join(faults[:4]) if faults else
           f"MAX_ROUTING_LAYER {TOP_TOP}, signal pins at most on {TOP_TOP}, "
           f"{' and '.join(SUPPLY_ONLY)} carry supplies alone; supply layers {supply_layers}")

    # Power sources on the M9 straps of their nets
    if sources:
        table = tomllib.loads(pathlib.Path(sources).read_text())["power"]["sources"]
        faults = []
        count = 0
        for net_name, points in table.items():
            net = block.findNet(net_name)
            boxes = [box for swire in net.getSWires() for box in swire.getWires()
                     if not box.isVia() and box.getTechLayer().getName() == "M9"]
            for layer, x, y in points:
                count += 1
                px, py = round(x * 1000), round(y * 1000)
                if layer != "M9" or not any(b.xMin() <= px <= b.xMax() and b.yMin() <= py <= b.yMax() for b in boxes):
                    faults.append(f"{net_name} point ({x}, {y}) on {layer} is off its M9 straps")
        report("top.power_sources", count > 0 and not faults,
               "; ".join(faults[:3]) if faults else f"{count} feed points, each on an M9 strap of its net")

    # Scan: 40 partition chains passed through, six top chains, and the ring chain
    # through every partition and the top's ring_clk flops
    flops, plain = scan_flops(block)
    faults = []
    chains = {}
    visited = set()
    for chain in range(47):
        port = block.findBTerm(f"scan_in[{chain}]")
        if port is None or port.getNet() is None:
            faults.append(f"scan_in[{chain}] is unconnected")
            continue
        steps, end, fault = trace_chain(block, port.getNet())
        if fault or end != f"scan_out[{chain}]":
            faults.append(f"chain {chain}: {fault or f'ends at {end}'}")
            continue
        clocks, length, last = set(), 0, None
        blocks = [(channel_index(step[1].getName()), step[2]) for step in steps if step[0] == "block"]
        own = [step[1] for step in steps if step[0] == "flop"]
        for step in steps:
            if step[0] == "flop":
                visited.add(step[1].getName())
                clocks.add(clock_port(step[1].findITerm("CLK")))
                length += 1
                last = step[1]
            else:
                part_clocks, part_length, part_last = channel_chains.get(step[2], ({None}, 0, None))
                clocks |= part_clocks
                length += part_length
                last = None
        if chain < CHANNELS * CLK_CHAINS:
            want = [(chain // CLK_CHAINS, chain % CLK_CHAINS)]
            if blocks != want or own:
                faults.append(f"chain {chain} passes {blocks} and {len(own)} top flops, expected partition {want}")
        elif chain < 46:
            if blocks or not own:
                faults.append(f"chain {chain} passes partitions {blocks} or has no top flop")
        elif blocks != [(k, CLK_CHAINS) for k in range(CHANNELS)]:
            faults.append(f"ring chain passes {blocks}, expected every partition's chain {CLK_CHAINS} in order")
        # A chain that ends in a partition ends on that partition's last flop, judged with the partition
        chains[chain] = (clocks, length, last)
    ring = f" (the ring chain {chains[46][1]})" if 46 in chains else ""
    judge_chains("top", chains, faults, flops, plain, visited, TOP_ASYNC_PORTS, expected=47, extra=ring)


def main():
    parser = argparse.ArgumentParser(description="hold the placed partition and top to the floorplan and scan targets")
    parser.add_argument("--channel-synth", required=True, help="synthesized partition database")
    parser.add_argument("--channel", required=True, help="placed partition database")
    parser.add_argument("--channel-lef", required=True, help="partition abstract")
    parser.add_argument("--channel-blockages", required=True, help="routing obstructions over the partition")
    parser.add_argument("--channel-config", required=True)
    parser.add_argument("--top", required=True, help="placed top database")
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--sources", help="power.sources fragment of the top")
    parser.add_argument("--case", help="faults to plant in memory before checking, for the self-test")
    parser.add_argument("--pending", help="the pending list: a row 'floorplan_CHECK reason' keeps a known miss open")
    args = parser.parse_args()

    _, channel_synth = load(args.channel_synth)
    _, channel = load(args.channel)
    _, top = load(args.top)
    configs = {"channel": settings(args.channel_config), "top": settings(args.top_config)}
    if args.case:
        apply_case(json.loads(pathlib.Path(args.case).read_text()), {"channel": channel, "top": top}, configs)

    print(f"check_floorplan: partition {args.channel}, top {args.top}", flush=True)
    check_partition(channel_synth, channel, args.channel_lef, args.channel_blockages, configs["channel"])
    channel_chains = partition_chains(channel, "partition")
    check_top(top, configs["top"], channel, channel_chains, args.sources)

    # keep listed misses open, and fail a row under which nothing fails
    listed = {}
    if args.pending:
        for line in pathlib.Path(args.pending).read_text().splitlines():
            match = re.match(r"\s*floorplan_(\S+)\s+(.*\S)", line)
            if match:
                listed[match.group(1)] = match.group(2)
        for key, reason in listed.items():
            missed = [name for name in failures if name.replace(".", "_") == key]
            if not missed:
                report(f"pending.floorplan_{key}", False, "listed in the pending list, but the check passes: remove the row")
            for name in missed:
                failures.remove(name)
                print(f"OPEN {name}: listed in the pending list: {reason}", flush=True)

    if failures:
        print(f"check_floorplan: FAIL {len(failures)} checks: {' '.join(failures)}", flush=True)
        os._exit(1)
    opened = f", {len(listed)} open as the pending list says" if args.pending and listed else ""
    print(f"check_floorplan: PASS{opened}", flush=True)
    os._exit(0)


if __name__ == "__main__":
    main()
