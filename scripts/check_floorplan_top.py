#!/usr/bin/env python3
"""Hold the placed corr_top database to its floorplan, power and scan plan.

usage: scripts/check_floorplan_top.py BUILD_DIR | DATABASE.odb

Exit status 0 when every rule holds, 1 on a violation, 2 when the database or the flow
settings cannot be read.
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

SERVICE_CHANNEL = (20.0, 21.0)
CHANNEL = (20.0, 25.0)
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


def check_partitions(check, block, die):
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
    print(f"info  strip {check.um(boxes[0].yMin() - die.yMin()):.2f} um, "
          f"die {check.um(die.dx()):.2f} x {check.um(die.dy()):.2f} um")
    return parts


def check_srams(check, block, parts):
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
    for supply, boxes in straps.items():
        points = []
        for box in sorted(boxes, key=lambda b: b.yMin()):
            y = check.um((box.yMin() + box.yMax()) / 2)
            points.append(f'["TopMetal2", {check.um(die.xMin()) + 1.0:.2f}, {y:.2f}]')
            points.append(f'["TopMetal2", {check.um(die.xMax()) - 1.0:.2f}, {y:.2f}]')
        print(f"info  {supply} feed points, {len(points)}: " + ", ".join(points))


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

    # A first stage is a flop whose data comes from the other clock, or from a tie (a reset synchronizer).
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


def report_utilization(check, block, die, parts):
    if parts is None:
        return
    strip_top = parts["u_part0"].getBBox().yMin()
    cells = macros = strip_cells = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getName() == PARTITION or master.getType() == "CORE_SPACER":
            continue
        if master.isBlock():
            macros += area
        else:
            cells += area
            if inst.getBBox().yMax() <= strip_top:
                strip_cells += area
    own = die.dx() * die.dy() - sum((part.getBBox().xMax() - part.getBBox().xMin())
                                   * (part.getBBox().yMax() - part.getBBox().yMin()) for part in parts.values())
    strip = die.dx() * (strip_top - die.yMin())
    print(f"info  cells {cells / check.dbu ** 2:.0f} um2, code SRAMs {macros / check.dbu ** 2:.0f} um2, "
          f"{(cells + macros) / own:.1%} of the top's own area, {(strip_cells + macros) / strip:.1%} of the strip")


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    target = sys.argv[1]
    path = target if target.endswith(".odb") else os.path.join(target, PLACED)
    try:
        if not os.path.isfile(path):
            raise Unreadable(f"no database at {path}")
        settings = flow_settings(["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise Unreadable(f"{path} holds no design")
        block = db.getChip().getBlock()
        print(f"check_floorplan_top: {path}")
        check = Check(block.getDbUnitsPerMicron())
        die = block.getDieArea()
        parts = check_partitions(check, block, die)
        check_srams(check, block, parts)
        check_pins(check, block, die)
        check_power(check, block, die, parts, settings)
        check_ties(check, block, die, parts)
        check_scan(check, block)
        report_utilization(check, block, die, parts)
    except (Unreadable, OSError, KeyError, AttributeError, TypeError) as error:
        print(f"check_floorplan_top: cannot check: {error}", file=sys.stderr)
        return 2
    print(f"check_floorplan_top: {check.failures} violations")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
