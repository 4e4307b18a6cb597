#!/usr/bin/env python3
"""Hold the placed corr_top database to its floorplan, power and scan plan.

usage: scripts/check_floorplan_top.py [--floorplan FLOORPLAN.odb] BUILD_DIR | DATABASE.odb

Exit status 0 when every rule holds, 1 on a violation, 2 when the database or the flow
settings cannot be read. With --floorplan, utilization is held on the specification's basis,
the instances at the floorplan (scan flops and ties in) over the top's own area (the die less
the partitions), and the figure of the database itself (fill left out) is printed beside it.
"""

import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init",
                           os.path.abspath(__file__), *sys.argv[1:]])

CONFIG = "flow/corr_top/config.mk"
PLACED = "results/ihp-sg13g2/corr_top/base/3_place.odb"
PARTITION = "corr_part"
CODE_SRAM = "RM_IHPSG13_1P_256x64_c2_bm_bist"

SERVICE_CHANNEL = (13.0, 15.0)
CHANNEL = (3.0, 25.0)
# the global router's cell, 15 tracks of 0.48 um from the die's origin
GCELL = 7.2
UTILIZATION = 0.52
UTILIZATION_BAND = 0.01
LEAST_CORRIDOR = 250.0
VERTICAL_LAYERS = {"Metal2", "Metal4", "TopMetal1"}
SRAM_WIRE_LAYERS = {"Metal5", "TopMetal1", "TopMetal2"}
SRAM_VIA_LAYERS = {"Metal4", "Metal5", "TopMetal1", "TopMetal2"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
CLOCK_PASS = re.compile(r"^sg13g2_(buf|inv|slgcp|lgcp)")
NORTH_INPUTS = re.compile(r"^(dump_in|peak_in|rd_in)\[")


def port_order():
    """Ports west to east, as the interface chapter lists them, bit 0 first."""
    def bus(name, width):
        return [f"{name}[{bit}]" for bit in range(width)]
    return (["clk", "rst_n", "adc_sync"] + bus("adc_data", 64) + ["prof_valid", "prof_ready"]
            + bus("prof_data", 64) + ["reg_req", "reg_write"] + bus("reg_addr", 12) + bus("reg_wdata", 32)
            + ["reg_ack"] + bus("reg_rdata", 32) + ["host_clk", "host_rst_n", "scan_en", "test_mode"]
            + bus("scan_in", 4) + bus("scan_out", 4))


class Unreadable(Exception):
    pass


def flow_settings(names):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               "DESIGN_CONFIG=" + CONFIG, "WORK_HOME=/tmp"] + ["print-" + name for name in names]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True)
    if result.returncode != 0:
        raise Unreadable("flow settings: " + result.stderr.strip())
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        values[name] = value.strip()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise Unreadable("flow settings lack " + ", ".join(missing))
    return values


class Check:
    def __init__(self, dbu):
        self.failures = 0
        self.dbu = dbu

    def rule(self, held, text, details=()):
        if held:
            print("ok    " + text)
        else:
            details = list(details)
            print("FAIL  " + text + (": " + ", ".join(map(str, details[:5])) if details else ""))
            self.failures += 1

    def um(self, value):
        return value / self.dbu


def overlaps(box, other):
    return box.xMax() > other.xMin() and box.xMin() < other.xMax() \
        and box.yMax() > other.yMin() and box.yMin() < other.yMax()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net, passing):
    """The first driver behind buffers (and clock gates, where passing allows them)."""
    seen = set()
    while net is not None and net.getId() not in seen:
        seen.add(net.getId())
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        out = driver(net)
        if out is None:
            return None
        inst = out.getInst()
        if not passing.match(inst.getMaster().getName()):
            return out
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                  and iterm.getMTerm().getName() in ("A", "CLK")]
        net = inputs[0].getNet() if inputs else None
    return None


def loads(net):
    """Input pins and output ports reached from a net, through buffers and delay cells. Antenna
    diodes, which the route stage adds beside the partitions' pins, are no loads."""
    found, stack, seen = [], [net], set()
    while stack:
        net = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        found.extend(bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName() == "sg13g2_antennanp":
                continue
            if PASS_THROUGH.match(inst.getMaster().getName()):
                stack.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            else:
                found.append(iterm)
    return found


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    return boxes[0] if boxes else None


def check_partitions(check, block, die, settings):
    parts = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == PARTITION}
    names = [f"u_part{k}" for k in range(4)]
    check.rule(sorted(parts) == names, f"partitions {', '.join(names)}", sorted(parts))
    if sorted(parts) != names:
        return None
    boxes = [parts[name].getBBox() for name in names]
    check.rule(all(parts[name].getPlacementStatus() in ("FIRM", "LOCKED") for name in names),
               "partitions are fixed")
    check.rule(all(parts[name].getOrient() == "R0" for name in names), "partitions are all R0",
               [f"{name} {parts[name].getOrient()}" for name in names])
    check.rule(len({box.xMin() for box in boxes}) == 1, "partitions share one x, so the buses cross straight")
    service = check.um(boxes[0].xMin() - die.xMin())
    check.rule(SERVICE_CHANNEL[0] <= service <= SERVICE_CHANNEL[1],
               f"service channel of {service:.2f} um west of the partitions, "
               f"{SERVICE_CHANNEL[0]:.0f} to {SERVICE_CHANNEL[1]:.0f} um")
    check.rule(all(die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and box.yMax() <= die.yMax()
                   for box in boxes), "partitions lie inside the die")
    gaps = [check.um(upper.yMin() - lower.yMax()) for lower, upper in zip(boxes, boxes[1:])]
    gaps.append(check.um(die.yMax() - boxes[-1].yMax()))
    check.rule(all(CHANNEL[0] <= gap <= CHANNEL[1] for gap in gaps),
               f"channels of {', '.join(f'{gap:.2f}' for gap in gaps)} um above P0 to P3, "
               f"{CHANNEL[0]:.0f} to {CHANNEL[1]:.0f} um")

    # Facing pins of a channel share one gcell row: an edge across a channel has no capacity.
    split = []
    gcell = round(GCELL * check.dbu)
    for k, (lower, upper) in enumerate(zip(boxes, boxes[1:])):
        low = lower.yMax() - check.dbu
        high = upper.yMin() + check.dbu
        if low // gcell != (high - 1) // gcell:
            split.append(f"channel above u_part{k}")
    check.rule(not split, "each channel's facing pins lie in one 7.2 um global-routing row", split)

    # rows: none between the partitions east of the service channel, and whole rows north of P3
    west, east = boxes[0].xMin(), boxes[0].xMax()
    between, north = [], 0
    for row in block.getRows():
        box = row.getBBox()
        if box.xMax() <= west or box.xMin() >= east:
            continue
        for lower, upper in zip(boxes, boxes[1:]):
            if box.yMin() >= lower.yMax() and box.yMax() <= upper.yMin():
                between.append(row.getName())
        if box.yMin() >= boxes[-1].yMax():
            north += 1
    check.rule(not between, "no rows in the channels between the partitions", between)
    north_rows = int(settings["TOP_NORTH_ROWS"])
    check.rule(north >= north_rows, f"{north} rows north of P3, at least {north_rows}")
    print(f"info  strip {check.um(boxes[0].yMin() - die.yMin()):.2f} um, "
          f"die {check.um(die.dx()):.2f} x {check.um(die.dy()):.2f} um")
    return parts


def check_srams(check, block, parts, settings):
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == CODE_SRAM),
                   key=lambda inst: inst.getBBox().yMin())
    check.rule(len(srams) == 2, f"{len(srams)} code SRAMs, 2 expected")
    if len(srams) != 2 or parts is None:
        return
    strip_top = parts["u_part0"].getBBox().yMin()
    east = parts["u_part0"].getBBox().xMax()
    west = parts["u_part0"].getBBox().xMin()
    site = round(0.48 * check.dbu)
    lower, upper = srams
    for sram in srams:
        box = sram.getBBox()
        check.rule(sram.getPlacementStatus() in ("FIRM", "LOCKED"), f"{sram.getName()} is fixed")
        check.rule(box.yMax() <= strip_top, f"{sram.getName()} lies in the strip")
        check.rule(0 <= east - box.xMax() <= site, f"{sram.getName()} is east-aligned with the partitions")
    lower_pins = [it.getBBox().yMin() for it in lower.getITerms() if it.getSigType() == "SIGNAL"]
    upper_pins = [it.getBBox().yMax() for it in upper.getITerms() if it.getSigType() == "SIGNAL"]
    check.rule(lower.getOrient() == "MX" and min(lower_pins) >= lower.getBBox().yMax() - check.dbu,
               f"lower SRAM mirrored ({lower.getOrient()}) with its pins facing north")
    check.rule(upper.getOrient() == "R0" and max(upper_pins) <= upper.getBBox().yMin() + check.dbu,
               f"upper SRAM unmirrored ({upper.getOrient()}) with its pins facing south")
    middle = (lower.getBBox().yMax() + upper.getBBox().yMin()) / 2
    strip_middle = (block.getDieArea().yMin() + strip_top) / 2
    off = check.um(abs(middle - strip_middle))
    check.rule(off <= 0.05 * check.um(strip_top), f"SRAM pair centred in the strip ({off:.1f} um off)")
    corridor = check.um(min(lower.getBBox().xMin(), upper.getBBox().xMin()) - west)
    check.rule(corridor >= LEAST_CORRIDOR, f"west corridor of {corridor:.1f} um, at least {LEAST_CORRIDOR:.0f}")
    keepouts = []
    for sram, edge in ((lower, lower.getBBox().yMax()), (upper, upper.getBBox().yMin())):
        box = sram.getBBox()
        keepouts.append(any(blockage.getBBox().xMin() <= box.xMin() and blockage.getBBox().xMax() >= box.xMax()
                            and blockage.getBBox().yMin() <= edge <= blockage.getBBox().yMax()
                            and blockage.getBBox().yMax() > blockage.getBBox().yMin()
                            for blockage in block.getBlockages()))
    check.rule(all(keepouts), "placement keep-outs along both SRAMs' pin edges")
    gap = round(float(settings["TOP_SRAM_SIDE_GAP"]) * check.dbu)
    close = []
    for sram in srams:
        box = sram.getBBox()
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.yMax() <= box.yMin() or rbox.yMin() >= box.yMax():
                continue
            if box.xMin() - gap < rbox.xMax() <= box.xMin() or box.xMax() <= rbox.xMin() < box.xMax() + gap:
                close.append(f"{row.getName()} beside {sram.getName()}")
    check.rule(not close, f"rows stop {settings['TOP_SRAM_SIDE_GAP']} um or more from the code SRAMs' sides", close)


def check_pins(check, block, die):
    order = port_order()
    ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"}
    check.rule(sorted(ports) == sorted(order), "ports are the interface chapter's",
               sorted(set(ports) ^ set(order)))
    problems, last = [], None
    for name in order:
        box = pin_box(ports[name]) if name in ports else None
        if box is None:
            problems.append(f"{name} unplaced")
            continue
        if box.yMin() != die.yMin():
            problems.append(f"{name} off the south edge")
        if box.getTechLayer().getName() not in VERTICAL_LAYERS:
            problems.append(f"{name} on {box.getTechLayer().getName()}")
        x = (box.xMin() + box.xMax()) // 2
        if last is not None and x <= last[1]:
            problems.append(f"{name} not east of {last[0]}")
        last = (name, x)
    check.rule(not problems, "every port on the south edge, west to east in the interface order", problems)


def via_layers(box):
    via = box.getTechVia() or box.getBlockVia()
    return {via.getBottomLayer().getName(), via.getTopLayer().getName()} if via else set()


def check_power(check, block, die, parts, settings):
    layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    check.rule(layers[1] == "TopMetal1", "signal routing ends on TopMetal1", layers)
    if parts is None:
        return
    part_boxes = [parts[f"u_part{k}"].getBBox() for k in range(4)]
    sram_boxes = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == CODE_SRAM]
    strays, straps, short, joins, sram_strays = [], {}, [], {}, []
    for supply in ("VDD", "VSS"):
        net = block.findNet(supply)
        check.rule(net is not None and net.getSWires(), f"{supply} has a grid")
        if net is None:
            continue
        straps[supply] = []
        for swire in net.getSWires():
            for box in swire.getWires():
                over = [k for k, part in enumerate(part_boxes) if overlaps(box, part)]
                if any(overlaps(box, sram) for sram in sram_boxes):
                    used = via_layers(box) if box.isVia() else {box.getTechLayer().getName()}
                    allowed = SRAM_VIA_LAYERS if box.isVia() else SRAM_WIRE_LAYERS
                    if not used <= allowed:
                        sram_strays.append(f"{supply} {'/'.join(sorted(used))}")
                if box.isVia():
                    if over and via_layers(box) != {"TopMetal1", "TopMetal2"}:
                        strays.append(f"{supply} via {sorted(via_layers(box))}")
                    for k in over:
                        joins[(supply, k)] = joins.get((supply, k), 0) + 1
                    continue
                layer = box.getTechLayer().getName()
                if over and layer != "TopMetal2":
                    strays.append(f"{supply} {layer} over u_part{over[0]}")
                if layer == "TopMetal2":
                    straps[supply].append(box)
                    if box.xMin() > die.xMin() or box.xMax() < die.xMax():
                        short.append(f"{supply} at y {check.um(box.yMin()):.2f}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            strays.append(net.getName())
    check.rule(not strays, "nothing over a partition but the TopMetal2 straps and their vias", strays)
    check.rule(not sram_strays, "nothing of the grid over a code SRAM but Metal5 and above, and vias to its "
               "Metal4 pins", sram_strays)
    check.rule(not short and all(straps.values()),
               "every TopMetal2 strap runs from the west to the east die edge", short)
    unjoined = [f"{supply} u_part{k}" for supply in ("VDD", "VSS") for k in range(4)
                if joins.get((supply, k), 0) == 0]
    check.rule(not unjoined, "the straps join every partition on both supplies", unjoined)


def check_ties(check, block, die, parts):
    if parts is None:
        return
    part = parts["u_part3"]
    top = part.getBBox().yMax()
    problems, count = [], 0
    for iterm in part.getITerms():
        if not NORTH_INPUTS.match(iterm.getMTerm().getName()):
            continue
        out = driver(iterm.getNet()) if iterm.getNet() else None
        if out is None or not out.getInst().getMaster().getName().startswith("sg13g2_tie"):
            problems.append(f"u_part3/{iterm.getMTerm().getName()} has no tie")
            continue
        box = out.getInst().getBBox()
        count += 1
        if box.yMin() < top or box.yMax() > die.yMax():
            problems.append(f"{out.getInst().getName()} at y {check.um(box.yMin()):.2f}")
    check.rule(count > 0 and not problems, f"{count} ties of P3's north inputs in the channel north of P3", problems)
    # its rows are fed only through their rails, which suits ties alone
    others = [inst.getName() for inst in block.getInsts()
              if inst.getBBox().yMin() >= top and not inst.getMaster().isBlock()
              and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL")
              and not inst.getMaster().getName().startswith("sg13g2_tie")]
    check.rule(not others, "nothing but ties in the channel north of P3", others)


def clock_of(inst):
    pin = inst.findITerm("CLK")
    origin = source(pin.getNet(), CLOCK_PASS) if pin and pin.getNet() else None
    return origin.getName() if isinstance(origin, odb.dbBTerm) else None


def walk_chain(block, index, members):
    """Flops of top chain index in order, and the problem that stopped the walk, if any."""
    start = block.findBTerm(f"scan_in[{index}]")
    net = start.getNet() if start else None
    order, seen = [], set()
    while net is not None:
        steps = [item for item in loads(net)
                 if (isinstance(item, odb.dbBTerm) and item.getName().startswith("scan_out"))
                 or (not isinstance(item, odb.dbBTerm) and item.getMTerm().getName() == "SCD"
                     and item.getInst().getId() in members)]
        if len(steps) != 1:
            return order, f"{len(steps)} scan loads after {len(order)} flops"
        step = steps[0]
        if isinstance(step, odb.dbBTerm):
            return order, None if step.getName() == f"scan_out[{index}]" else f"ends on {step.getName()}"
        inst = step.getInst()
        if inst.getId() in seen:
            return order, f"reaches {inst.getName()} twice"
        seen.add(inst.getId())
        order.append(inst)
        q = inst.findITerm("Q")
        net = q.getNet() if q else None
    return order, f"broken after {len(order)} flops"


def check_scan(check, block):
    flops = [inst for inst in block.getInsts() if re.match(r"^sg13g2_(s?df|dlh|dll)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if inst.findITerm("SCD") is None]
    check.rule(bool(flops) and not plain, f"{len(flops)} top flops, every one a scan flop", plain)
    if plain or not flops:
        return
    enable = block.findBTerm("scan_en")
    enabled = {item.getInst().getId() for item in loads(enable.getNet())
               if not isinstance(item, odb.dbBTerm) and item.getMTerm().getName() == "SCE"} if enable else set()
    check.rule(all(inst.getId() in enabled for inst in flops), "scan_en reaches every scan enable",
               [inst.getName() for inst in flops if inst.getId() not in enabled])

    # chains 0 and 1 run through the partitions in turn
    for index in (0, 1):
        net = block.findBTerm(f"scan_in[{index}]").getNet()
        hops, problem = [], None
        for k in range(4):
            targets = [item for item in loads(net) if not isinstance(item, odb.dbBTerm)]
            if len(targets) != 1 or targets[0].getInst().getName() != f"u_part{k}" \
                    or targets[0].getMTerm().getName() != f"scan_in[{index}]":
                problem = f"stage {k} reaches {[t.getInst().getName() for t in targets]}"
                break
            hops.append(f"u_part{k}")
            net = targets[0].getInst().findITerm(f"scan_out[{index}]").getNet()
        if problem is None:
            ends = [item.getName() for item in loads(net) if isinstance(item, odb.dbBTerm)]
            problem = None if ends == [f"scan_out[{index}]"] else f"ends on {ends}"
        check.rule(problem is None, f"chain {index} runs through P0 to P3 to scan_out[{index}]"
                   + (f" ({problem})" if problem else ""))

    domains = {inst.getId(): clock_of(inst) for inst in flops}
    unclocked = [inst.getName() for inst in flops if domains[inst.getId()] not in ("clk", "host_clk")]
    check.rule(not unclocked, "every top flop is clocked from clk or host_clk", unclocked)

    # A first stage is a flop whose data comes from the other clock, or from a tie with a second
    # stage behind it (a reset synchronizer). A tie-fed flop that only feeds logic, such as the
    # register port's host_ready, is an ordinary register.
    first_stages = {}
    for inst in flops:
        d = inst.findITerm("D")
        origin = source(d.getNet(), PASS_THROUGH) if d and d.getNet() else None
        if origin is None or isinstance(origin, odb.dbBTerm):
            continue
        origin_inst = origin.getInst()
        foreign = origin_inst.getId() in domains and domains[origin_inst.getId()] != domains[inst.getId()]
        if foreign or origin_inst.getMaster().getName().startswith("sg13g2_tie"):
            seconds = [item.getInst() for item in loads(inst.findITerm("Q").getNet())
                       if not isinstance(item, odb.dbBTerm) and item.getMTerm().getName() == "D"
                       and item.getInst().getId() in domains]
            if foreign or seconds:
                first_stages[inst.getId()] = (inst, seconds)
    print(f"info  {len(first_stages)} synchronizer first stages: "
          + ", ".join(sorted(inst.getName() for inst, _ in first_stages.values())))

    chained = set()
    for index, clock in ((2, "clk"), (3, "host_clk")):
        members = {inst.getId() for inst in flops if domains[inst.getId()] == clock}
        order, problem = walk_chain(block, index, members)
        check.rule(problem is None and len(order) == len(members),
                   f"chain {index} runs from scan_in[{index}] to scan_out[{index}] through all "
                   f"{len(members)} {clock} flops" + (f" ({problem}, {len(order)} reached)" if problem
                                                     or len(order) != len(members) else ""))
        chained.update(inst.getId() for inst in order)
        successor = {a.getId(): b for a, b in zip(order, order[1:])}
        for inst, seconds in first_stages.values():
            if inst.getId() not in members:
                continue
            after = successor.get(inst.getId())
            check.rule(after is not None and any(after.getId() == second.getId() for second in seconds),
                       f"first stage {inst.getName()} shifts straight into its second stage and ends no chain")
    check.rule(len(chained) == len(flops), "every top flop is on chain 2 or 3",
               [inst.getName() for inst in flops if inst.getId() not in chained])


def own_area(die, parts):
    return die.dx() * die.dy() - sum((part.getBBox().xMax() - part.getBBox().xMin())
                                     * (part.getBBox().yMax() - part.getBBox().yMin()) for part in parts.values())


def instance_area(block):
    cells = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName() == PARTITION or master.getType() == "CORE_SPACER":
            continue
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros += area
        else:
            cells += area
    return cells, macros


def report_utilization(check, block, die, parts, floorplan):
    if parts is None:
        return
    own = own_area(die, parts)
    cells, macros = instance_area(block)
    print(f"info  die {check.um(die.dx()) * check.um(die.dy()):.0f} um2, own area {own / check.dbu ** 2:.0f} um2, "
          f"cells {cells / check.dbu ** 2:.0f} um2, code SRAMs {macros / check.dbu ** 2:.0f} um2, "
          f"{(cells + macros) / own:.1%} of the own area (fill left out)")
    if floorplan is None:
        return
    planned_cells, planned_macros = instance_area(floorplan)
    planned = (planned_cells + planned_macros) / own
    low, high = UTILIZATION - UTILIZATION_BAND, UTILIZATION + UTILIZATION_BAND
    check.rule(low <= planned <= high,
               f"utilization {planned:.1%} of the own area at the floorplan ({planned_cells / check.dbu ** 2:.0f} "
               f"um2 of cells with scan flops and ties, {planned_macros / check.dbu ** 2:.0f} um2 of code SRAMs), "
               f"target {UTILIZATION:.0%} within {UTILIZATION_BAND:.0%}; {(cells + macros) / own:.1%} in this database")


def main():
    arguments = sys.argv[1:]
    floorplan_path = None
    if "--floorplan" in arguments:
        at = arguments.index("--floorplan")
        floorplan_path = arguments[at + 1] if at + 1 < len(arguments) else ""
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) != 1:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    target = arguments[0]
    path = target if target.endswith(".odb") else os.path.join(target, PLACED)
    try:
        if not os.path.isfile(path):
            raise Unreadable(f"no database at {path}")
        settings = flow_settings(["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "TOP_NORTH_ROWS", "TOP_SRAM_SIDE_GAP"])
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise Unreadable(f"{path} holds no design")
        block = db.getChip().getBlock()
        floorplan = None
        if floorplan_path is not None:
            if not os.path.isfile(floorplan_path):
                raise Unreadable(f"no database at {floorplan_path}")
            planned_db = odb.dbDatabase.create()
            if odb.read_db(planned_db, floorplan_path) is None or planned_db.getChip() is None:
                raise Unreadable(f"{floorplan_path} holds no design")
            floorplan = planned_db.getChip().getBlock()
        print(f"check_floorplan_top: {path}")
        check = Check(block.getDbUnitsPerMicron())
        die = block.getDieArea()
        parts = check_partitions(check, block, die, settings)
        check_srams(check, block, parts, settings)
        check_pins(check, block, die)
        check_power(check, block, die, parts, settings)
        check_ties(check, block, die, parts)
        check_scan(check, block)
        report_utilization(check, block, die, parts, floorplan)
    except (Unreadable, OSError, KeyError, AttributeError, TypeError) as error:
        print(f"check_floorplan_top: cannot check: {error}", file=sys.stderr)
        return 2
    print(f"check_floorplan_top: {check.failures} violations")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
