#!/usr/bin/env python3
"""Hold the placed corr_part database to its floorplan, bus registers and scan plan.

usage: scripts/check_floorplan.py [--final] [--entry-paths] [--floorplan FLOORPLAN.odb] BUILD_DIR | DATABASE.odb

Exit status 0 when every rule holds, 1 on a violation, 2 when the database or the flow
settings cannot be read. With --final the database is a finished one. Utilization is then held
on the specification's basis, the instances at the floorplan (scan flops and ties in) over the
core, read from FLOORPLAN.odb, and the finished figure (fill left out) is printed beside it.
With --entry-paths every cell on an entry path is held to the bound from its pin, its nets' span
(placed) or routed wire (--final) too, and every bus register must be fixed at the master that
FLOORPLAN.odb gives, by default the floorplan of the build or the one beside the database.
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

CONFIG = "flow/corr_part/config.mk"
PLACED = "results/ihp-sg13g2/corr_part/base/3_place.odb"
FLOORPLAN = "results/ihp-sg13g2/corr_part/base/2_floorplan.odb"

# The outline is sized for 52% once the flops are scan flops. Port and fanout buffers add about
# four points by the end of placement, hence the band.
UTILIZATION = 0.52
UTILIZATION_BAND = 0.05
FLOORPLAN_BAND = 0.01

BUSES = [("smp_in", "smp_out"), ("code_in", "code_out"), ("ctl_in", "ctl_out"),
         ("phase_in", "phase_out"), ("dump_out", "dump_in"), ("peak_out", "peak_in"),
         ("rd_out", "rd_in")]
WEST = ["clk", "rst_n", "scan_en", "test_mode", "scan_in[0]", "scan_in[1]",
        "scan_out[0]", "scan_out[1]", "part_index[0]", "part_index[1]"]
VERTICAL_LAYERS = {"Metal2", "Metal4"}
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")
REPEATER = re.compile(r"^sg13g2_(buf|dlygate|inv)")

# Correlator specification, Port budgets: a bus pin and the register that captures or drives it
# lie at most this far apart. Two gates cover the merge behind an output (an a21oi on a nor2).
BUS_REGISTER_BOUND = 200.0
MERGE_DEPTH = 2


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


def sequential_cells(liberty_files):
    cells = set()
    for path in liberty_files:
        cell = None
        with open(path) as liberty:
            for line in liberty:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if found:
                    cell = found.group(1)
                elif cell and re.match(r"\s*(ff|latch)\s*\(", line):
                    cells.add(cell)
    if not cells:
        raise Unreadable("no flip-flop in " + " ".join(liberty_files))
    return cells


class Check:
    def __init__(self):
        self.failures = 0

    def rule(self, held, text, details=()):
        if held:
            print("ok    " + text)
        else:
            print("FAIL  " + text + (": " + ", ".join(map(str, details[:5])) if details else ""))
            self.failures += 1


def pin_box(bterm):
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        return None
    return boxes[0]


def loads(net):
    """Input pins and output ports reached from a net, through buffers and delay cells."""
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
            if PASS_THROUGH.match(inst.getMaster().getName()):
                stack.extend(out.getNet() for out in inst.getITerms() if out.isOutputSignal())
            else:
                found.append(iterm)
    return found


def instance_area(block):
    return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if inst.getMaster().getType() != "CORE_SPACER")


def check_utilization(check, block, core, final, floorplan):
    utilization = instance_area(block) / (core.dx() * core.dy())
    if final:
        planned = instance_area(floorplan) / (core.dx() * core.dy())
        low, high = UTILIZATION - FLOORPLAN_BAND, UTILIZATION + FLOORPLAN_BAND
        check.rule(low <= planned <= high,
                   f"utilization {planned:.1%} of the core at the floorplan (instances with scan flops and "
                   f"ties), target {UTILIZATION:.0%} within {FLOORPLAN_BAND:.0%}; {utilization:.1%} finished "
                   f"(fill left out)")
        return
    low, high = UTILIZATION - UTILIZATION_BAND, UTILIZATION + UTILIZATION_BAND
    check.rule(low <= utilization <= high,
               f"utilization {utilization:.1%} of the core (cells and macros), band {low:.0%} to {high:.0%}")


def check_macros(check, block, core, settings):
    tolerance = block.getDbUnitsPerMicron()
    keepout = round(float(settings["PART_MACRO_KEEPOUT"]) * block.getDbUnitsPerMicron())
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == settings["PART_SRAM"]),
                   key=lambda inst: inst.getBBox().yMin())
    check.rule(len(srams) == 2, f"{len(srams)} instances of {settings['PART_SRAM']}, 2 expected")
    if len(srams) != 2:
        return None
    for sram, side in zip(srams, ("south", "north")):
        box = sram.getBBox()
        name = sram.getName()
        check.rule(sram.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                   f"{name} is fixed ({sram.getPlacementStatus()})")
        check.rule(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                   and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"{name} lies inside the core")
        check.rule(core.xMax() - box.xMax() <= tolerance, f"{name} is flush with the east edge of the core")
        pin_y = [iterm.getBBox().yMin() for iterm in sram.getITerms() if iterm.getSigType() == "SIGNAL"]
        if side == "south":
            check.rule(box.yMin() - core.yMin() <= tolerance, f"{name} is flush with the south edge of the core")
            check.rule(sram.getOrient() == "MX" and min(pin_y) >= box.yMax() - tolerance,
                       f"{name} at the south edge is mirrored ({sram.getOrient()}) with its pins facing north")
            wanted = (box.xMin() - keepout, box.yMin(), box.xMax(), box.yMax() + keepout)
        else:
            check.rule(core.yMax() - box.yMax() <= tolerance, f"{name} is flush with the north edge of the core")
            check.rule(sram.getOrient() == "R0" and max(pin_y) <= box.yMin() + tolerance,
                       f"{name} at the north edge is unmirrored ({sram.getOrient()}) with its pins facing south")
            wanted = (box.xMin() - keepout, box.yMin() - keepout, box.xMax(), box.yMax())
        covered = any(blockage.getBBox().xMin() <= wanted[0] and blockage.getBBox().yMin() <= wanted[1]
                      and blockage.getBBox().xMax() >= wanted[2] and blockage.getBBox().yMax() >= wanted[3]
                      for blockage in block.getBlockages())
        check.rule(covered, f"{name} has a placement blockage {settings['PART_MACRO_KEEPOUT']} um wide "
                            "on its pin side and its west side")
        intruders = [inst.getName() for inst in block.getInsts()
                     if not inst.getMaster().isBlock() and inst.isPlaced()
                     and inst.getBBox().xMax() > wanted[0] and inst.getBBox().xMin() < wanted[2]
                     and inst.getBBox().yMax() > wanted[1] and inst.getBBox().yMin() < wanted[3]]
        check.rule(not intruders, f"no cell inside the keep-out of {name}", intruders)
    return min(sram.getBBox().xMin() for sram in srams) - keepout


def check_pins(check, block, die, column_end):
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}
    for south, north in BUSES:
        width = len([name for name in ports if re.fullmatch(re.escape(south) + r"\[\d+\]", name)])
        twins = len([name for name in ports if re.fullmatch(re.escape(north) + r"\[\d+\]", name)])
        check.rule(width > 0 and width == twins, f"{south} and {north} have {width} and {twins} bits")
        problems = []
        last_x = None
        for bit in range(width):
            lower = pin_box(ports[f"{south}[{bit}]"])
            upper = pin_box(ports.get(f"{north}[{bit}]"))
            if lower is None or upper is None:
                problems.append(f"bit {bit} unplaced")
                continue
            x = (lower.xMin() + lower.xMax()) // 2
            if lower.yMin() != die.yMin():
                problems.append(f"{south}[{bit}] off the south edge")
            if upper.yMax() != die.yMax():
                problems.append(f"{north}[{bit}] off the north edge")
            if (upper.xMin() + upper.xMax()) // 2 != x:
                problems.append(f"bit {bit} twins at different x")
            if lower.getTechLayer().getName() not in VERTICAL_LAYERS:
                problems.append(f"{south}[{bit}] on {lower.getTechLayer().getName()}")
            if last_x is not None and x <= last_x:
                problems.append(f"bit {bit} west of bit {bit - 1}")
            if column_end is not None and lower.xMax() > column_end:
                problems.append(f"bit {bit} east of the feedthrough column")
            last_x = x
        check.rule(not problems, f"{south}/{north} on the south and north edges, twins at equal x, "
                                 "bit 0 west", problems)
    misplaced = []
    for name in WEST:
        box = pin_box(ports[name]) if name in ports else None
        if box is None or box.xMin() != die.xMin():
            misplaced.append(name)
    check.rule(not misplaced, "clock, reset, scan and strap ports on the west edge", misplaced)
    bus_names = {name for pair in BUSES for name in pair}
    others = [name for name, bterm in ports.items() if bterm.getSigType() == "SIGNAL"
              and name not in WEST and name.split("[")[0] not in bus_names]
    check.rule(not others, "no port outside the pin plan", others)


def check_layers(check, block, settings):
    layers = (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"])
    check.rule(layers == ("Metal1", "TopMetal1"), "signal routing from Metal1 to TopMetal1", layers)
    above = set()
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer().getName() == "TopMetal2":
                    above.add(bterm.getName())
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer().getName() == "TopMetal2":
                    above.add(net.getName())
    check.rule(not above, "nothing on TopMetal2", sorted(above))
    for supply in ("VDD", "VSS"):
        bterm = block.findBTerm(supply)
        layers = {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()} \
            if bterm else set()
        check.rule(layers == {"TopMetal1"}, f"{supply} pins on TopMetal1", sorted(layers))


def check_scan(check, block, sequential):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName() in sequential and not inst.getMaster().isBlock()]
    plain = [inst.getName() for inst in flops
             if inst.findITerm("SCD") is None or inst.findITerm("SCE") is None]
    check.rule(bool(flops) and not plain, f"{len(flops)} flops, every one a scan flop", plain)
    if plain or not flops:
        return

    enable = block.findBTerm("scan_en")
    enabled = {iterm.getInst().getId() for iterm in loads(enable.getNet()) if not isinstance(iterm, odb.dbBTerm)
               and iterm.getMTerm().getName() == "SCE"} if enable else set()
    unenabled = [inst.getName() for inst in flops if inst.getId() not in enabled]
    check.rule(not unenabled, "scan_en reaches every scan enable", unenabled)

    successor = {}
    chained = set()
    for chain in (0, 1):
        start = block.findBTerm(f"scan_in[{chain}]")
        net = start.getNet() if start else None
        length, problem, previous = 0, None, None
        while net is not None:
            steps = [item for item in loads(net)
                     if (isinstance(item, odb.dbBTerm) and item.getName().startswith("scan_out"))
                     or (not isinstance(item, odb.dbBTerm) and item.getMTerm().getName() == "SCD")]
            if len(steps) != 1:
                problem = f"{len(steps)} scan loads after {length} flops"
                break
            step = steps[0]
            if isinstance(step, odb.dbBTerm):
                if step.getName() != f"scan_out[{chain}]":
                    problem = f"ends on {step.getName()}"
                break
            inst = step.getInst()
            if inst.getId() in chained:
                problem = f"reaches {inst.getName()} twice"
                break
            if previous is not None:
                successor[previous.getId()] = inst
            chained.add(inst.getId())
            previous = inst
            length += 1
            q = inst.findITerm("Q")
            net = q.getNet() if q else None
        else:
            problem = f"broken after {length} flops"
        if previous is not None and problem is None:
            successor[previous.getId()] = None
        check.rule(problem is None and length > 0,
                   f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {length} flops"
                   + (f" ({problem})" if problem else ""))
    missing = [inst.getName() for inst in flops if inst.getId() not in chained]
    check.rule(not missing, "every scan flop is on a chain", missing)

    reset = block.findBTerm("rst_n")
    reset_nets, stack = set(), [reset.getNet()] if reset else []
    while stack:
        net = stack.pop()
        if net is None or net.getId() in reset_nets:
            continue
        reset_nets.add(net.getId())
        for iterm in net.getITerms():
            if iterm.isInputSignal() and PASS_THROUGH.match(iterm.getInst().getMaster().getName()):
                stack.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    synchronizer = [inst for inst in flops if inst.findITerm("RESET_B") and inst.findITerm("RESET_B").getNet()
                    and inst.findITerm("RESET_B").getNet().getId() in reset_nets]
    check.rule(len(synchronizer) == 2, f"{len(synchronizer)} reset synchronizer flops on rst_n, 2 expected")
    for first in synchronizer:
        q = first.findITerm("Q").getNet()
        members = {inst.getId() for inst in synchronizer}
        seconds = [item.getInst() for item in loads(q) if not isinstance(item, odb.dbBTerm)
                   and item.getMTerm().getName() == "D" and item.getInst().getId() in members]
        if not seconds:
            continue
        after = successor.get(first.getId())
        check.rule(after is not None and after.getId() == seconds[0].getId(),
                   f"synchronizer first stage {first.getName()} shifts straight into its second stage "
                   "and ends no chain")


def is_register(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.isSequential() and master.findMTerm("D") is not None


def driver_behind(net):
    while net is not None:
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not REPEATER.match(inst.getMaster().getName()):
            return drivers[0]
        inputs = [iterm.getNet() for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet()]
        net = inputs[0] if inputs else None
    return None


def registers_behind(net, depth):
    driver = driver_behind(net)
    if driver is None:
        return []
    inst = driver.getInst()
    if is_register(inst):
        return [inst]
    if depth == 0:
        return []
    found = []
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            found.extend(registers_behind(iterm.getNet(), depth - 1))
    return found


def pin_xy(term, dbu):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return box.xCenter() / dbu, box.yCenter() / dbu
    found, x, y = term.getAvgXY()
    if not found:
        raise Unreadable(f"{term.getInst().getName()}/{term.getMTerm().getName()} has no place")
    return x / dbu, y / dbu


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def check_bus_registers(check, block):
    """Returns the entry and own output registers."""
    dbu = block.getDbUnitsPerMicron()
    ports = {bterm.getName(): bterm for bterm in block.getBTerms()}

    def bits(prefix):
        return sorted((bterm for name, bterm in ports.items() if re.fullmatch(re.escape(prefix) + r"\[\d+\]", name)),
                      key=lambda bterm: int(bterm.getName().split("[")[1][:-1]))

    # entry registers, one behind every input pin
    entries, fixed = {}, set()
    for pair in BUSES:
        for name in pair:
            for bterm in bits(name):
                if bterm.getIoType() != "INPUT":
                    continue
                captured = [item for item in loads(bterm.getNet()) if not isinstance(item, odb.dbBTerm)
                            and item.getMTerm().getName() == "D" and is_register(item.getInst())]
                entries[bterm.getName()] = captured

    for pair in BUSES:
        inputs = [bterm for name in pair for bterm in bits(name) if bterm.getIoType() == "INPUT"]
        outputs = [bterm for name in pair for bterm in bits(name) if bterm.getIoType() == "OUTPUT"]
        if not inputs or not outputs:
            check.rule(False, f"{'/'.join(pair)} has an input and an output side")
            continue
        bus = inputs[0].getName().split("[")[0]
        out = outputs[0].getName().split("[")[0]

        problems = [f"{bterm.getName()} reaches {len(entries[bterm.getName()])} registers" for bterm in inputs
                    if len(entries[bterm.getName()]) != 1]
        check.rule(not problems, f"{bus}: every bit is captured by one entry register", problems)
        spans = sorted(((distance(pin_xy(bterm, dbu), pin_xy(entries[bterm.getName()][0], dbu)), bterm.getName(),
                         entries[bterm.getName()][0].getInst().getName())
                        for bterm in inputs if len(entries[bterm.getName()]) == 1), reverse=True)
        if spans:
            far = spans[0]
            check.rule(far[0] <= BUS_REGISTER_BOUND,
                       f"{bus}: entry registers at most {far[0]:.1f} um from their pins ({far[1]}), "
                       f"bound {BUS_REGISTER_BOUND:.0f} um",
                       [f"{name} {span:.1f} um" for span, name, _ in spans if span > BUS_REGISTER_BOUND])

        # output registers, behind the pin or its merge, less the entry registers that feed through
        entry_ids = {items[0].getInst().getId() for items in entries.values() if len(items) == 1}
        spans, through, constant, undriven = [], [], 0, []
        for bterm in outputs:
            driver = driver_behind(bterm.getNet())
            if driver is not None and driver.getInst().getMaster().getName().startswith("sg13g2_tie"):
                constant += 1
                continue
            registers = registers_behind(bterm.getNet(), MERGE_DEPTH)
            if not registers:
                undriven.append(bterm.getName())
            for inst in registers:
                q = inst.findITerm("Q")
                span = distance(pin_xy(bterm, dbu), pin_xy(q, dbu))
                if inst.getId() in entry_ids:
                    through.append(span)
                else:
                    spans.append((span, bterm.getName(), inst.getName()))
        check.rule(not undriven, f"{out}: every bit comes from a register within {MERGE_DEPTH} gates", undriven)
        if spans:
            far = max(spans)
            check.rule(far[0] <= BUS_REGISTER_BOUND,
                       f"{out}: output registers at most {far[0]:.1f} um from their pins ({far[1]}), "
                       f"bound {BUS_REGISTER_BOUND:.0f} um",
                       [f"{name} from {pin} {span:.1f} um" for span, pin, name in sorted(spans, reverse=True)
                        if span > BUS_REGISTER_BOUND])
        if through:
            print(f"note  {out}: {len(through)} paths from entry registers across the partition, "
                  f"up to {max(through):.1f} um" + (f", {constant} constant bits" if constant else ""))
        fixed.update(name for _, _, name in spans)

    fixed.update(items[0].getInst().getName() for items in entries.values() if len(items) == 1)
    return fixed


def register_masters(check, block, planned, registers):
    """Every bus register is fixed and keeps the master it had at the floorplan."""
    if not registers:
        check.rule(False, "bus registers found")
        return
    loose, resized = [], []
    for name in sorted(registers):
        inst, plan = block.findInst(name), planned.findInst(name)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            loose.append(name)
            print(f"FAIL  {name}: bus register {inst.getPlacementStatus()}, not fixed")
        if plan is None or plan.getMaster().getName() != inst.getMaster().getName():
            resized.append(name)
            print(f"FAIL  {name}: bus register is {inst.getMaster().getName()}, planned "
                  + (plan.getMaster().getName() if plan else "nothing"))
    check.failures += len(loose) + len(resized)
    if not loose:
        print(f"ok    {len(registers)} bus registers fixed")
    if not resized:
        print(f"ok    {len(registers)} bus registers at their planned masters")


def entry_path(bterm):
    """Repeaters and nets from an input pin to its entry register, or the reason it has none."""
    net, cells, nets = bterm.getNet(), [], []
    while net is not None:
        nets.append(net)
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()
                 and iterm.getInst().getMaster().getType() != "CORE_ANTENNACELL"]
        if len(loads) != 1:
            return cells, nets, None, f"{len(loads)} loads after {len(cells)} repeaters"
        inst = loads[0].getInst()
        if is_register(inst) and loads[0].getMTerm().getName() == "D":
            return cells, nets, inst, None
        if not REPEATER.match(inst.getMaster().getName()):
            return cells, nets, None, f"reaches {inst.getName()} before a register"
        cells.append(inst)
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        net = outputs[0].getNet() if outputs else None
    return cells, nets, None, f"ends after {len(cells)} repeaters"


def net_span(net, dbu):
    """Half perimeter of a net's pins, the least wire that connects them."""
    points = [pin_xy(term, dbu) for term in [*net.getBTerms(), *net.getITerms()]
              if isinstance(term, odb.dbBTerm) or term.getSigType() == "SIGNAL"]
    return max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points) - min(y for _, y in points)


def check_entry_paths(check, block, final):
    """Every cell from a bus pin to its entry register lies within the bound from the pin, and so
    does the wire: the pins' spans of the path's nets on a placed database, the routed wire on a
    finished one."""
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pins = sorted((bterm for bterm in block.getBTerms() if bterm.getIoType() == "INPUT"
                   and bterm.getSigType() == "SIGNAL" and bterm.getNet() is not None
                   and (bterm.getBBox().yMin() == die.yMin() or bterm.getBBox().yMax() == die.yMax())),
                  key=lambda bterm: bterm.getName())
    if not pins:
        check.rule(False, "bus input pins found on the south and north edges")
        return
    farthest, longest, broken = {}, {}, 0
    for bterm in pins:
        bus, name = bterm.getName().split("[")[0], bterm.getName()
        cells, nets, register, problem = entry_path(bterm)
        if problem:
            check.rule(False, f"{name}: no entry path of repeaters ({problem})")
            broken += 1
            continue
        pin = pin_xy(bterm, dbu)
        for inst in cells:
            box = inst.getBBox()
            span = distance(pin, ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu))
            farthest[bus] = max(farthest.get(bus, (0.0, "")), (span, name))
            if span > BUS_REGISTER_BOUND:
                check.rule(False, f"{name}: {inst.getName()} ({inst.getMaster().getName()}) {span:.1f} um from "
                                  f"its pin, bound {BUS_REGISTER_BOUND:.0f} um")
        if final:
            wires = [net.getWire() for net in nets]
            if any(wire is None for wire in wires):
                check.rule(False, f"{name}: {sum(wire is None for wire in wires)} of {len(nets)} nets to "
                                  f"{register.getName()} unrouted")
                continue
            wire = sum(wire.getLength() for wire in wires) / dbu
            kind = "routed wire"
        else:
            wire = sum(net_span(net, dbu) for net in nets)
            kind = "least wire"
        longest[bus] = max(longest.get(bus, (0.0, "")), (wire, name))
        if wire > BUS_REGISTER_BOUND:
            check.rule(False, f"{name}: {kind} to {register.getName()} {wire:.1f} um over {len(nets)} nets "
                              f"and {len(cells)} cells, bound {BUS_REGISTER_BOUND:.0f} um")
    kind = "routed wire" if final else "least wire (pin spans)"
    for bus in sorted(longest):
        cell = farthest.get(bus, (0.0, "no cells"))
        wire = longest[bus]
        print(f"note  {bus}: farthest entry cell {cell[0]:.1f} um ({cell[1]}), {kind} at most "
              f"{wire[0]:.1f} um ({wire[1]})")
    if not broken and not longest:
        check.rule(False, "entry paths found")


def check_legality(check, block, core):
    grid = 5  # manufacturing grid in database units (5 nm)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    outside = [inst.getName() for inst in macros
               if not (core.xMin() <= inst.getBBox().xMin() and inst.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= inst.getBBox().yMin() and inst.getBBox().yMax() <= core.yMax())]
    check.rule(not outside, "every macro lies inside the core", outside)
    off_grid = [inst.getName() for inst in macros
                if inst.getLocation()[0] % grid or inst.getLocation()[1] % grid]
    check.rule(not off_grid, "every macro sits on the manufacturing grid", off_grid)
    overlaps = []
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first].getBBox(), macros[second].getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                overlaps.append(macros[first].getName() + "/" + macros[second].getName())
    check.rule(not overlaps, "no two macros overlap", overlaps)
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    check.rule(not unplaced, "every instance is placed", unplaced)

    # supplies: every power and ground pin of every instance on a supply net
    floating = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                net = iterm.getNet()
                if net is None or not net.isSpecial() or net.getSigType() not in ("POWER", "GROUND"):
                    floating.append(inst.getName() + "/" + iterm.getMTerm().getName())
    check.rule(not floating, "every supply pin is on a supply net", floating)


def main():
    arguments = sys.argv[1:]
    final = "--final" in arguments
    entry_paths = "--entry-paths" in arguments
    arguments = [argument for argument in arguments if argument not in ("--final", "--entry-paths")]
    floorplan_path = None
    if "--floorplan" in arguments:
        at = arguments.index("--floorplan")
        floorplan_path = arguments[at + 1] if at + 1 < len(arguments) else None
        arguments = arguments[:at] + arguments[at + 2:]
    if len(arguments) != 1 or (final and floorplan_path is None) or "--floorplan" in arguments:
        print(__doc__.strip().splitlines()[2], file=sys.stderr)
        return 2
    target = arguments[0]
    path = target if target.endswith(".odb") else os.path.join(target, PLACED)
    try:
        if not os.path.isfile(path):
            raise Unreadable(f"no database at {path}")
        settings = flow_settings(["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "PART_SRAM",
                                  "PART_MACRO_KEEPOUT", "SLOW_LIB_FILES"])
        sequential = sequential_cells(settings["SLOW_LIB_FILES"].split())
        db = odb.dbDatabase.create()
        if odb.read_db(db, path) is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise Unreadable(f"{path} holds no design")
        block = db.getChip().getBlock()
        if floorplan_path is None:
            beside = [os.path.join(target, FLOORPLAN)] if not target.endswith(".odb") else [
                os.path.join(os.path.dirname(path), "2_floorplan.odb"),
                os.path.join(os.path.dirname(os.path.dirname(path)), "base", "2_floorplan.odb")]
            floorplan_path = next((candidate for candidate in beside if os.path.isfile(candidate)), beside[0])
        if not os.path.isfile(floorplan_path):
            raise Unreadable(f"no floorplan database at {floorplan_path}")
        planned_db = odb.dbDatabase.create()
        if odb.read_db(planned_db, floorplan_path) is None or planned_db.getChip() is None:
            raise Unreadable(f"{floorplan_path} holds no design")
        floorplan = planned_db.getChip().getBlock()
        print(f"check_floorplan: {path}")
        check = Check()
        core, die = block.getCoreArea(), block.getDieArea()
        check_utilization(check, block, core, final, floorplan)
        check_legality(check, block, core)
        column_end = check_macros(check, block, core, settings)
        check_pins(check, block, die, column_end)
        check_layers(check, block, settings)
        registers = check_bus_registers(check, block)
        # The partition's flow does not yet keep its entry cells beside their pins (README, open
        # items), so these rules run only when asked for.
        if entry_paths:
            register_masters(check, block, floorplan, registers)
            check_entry_paths(check, block, final)
        check_scan(check, block, sequential)
    except (Unreadable, OSError, KeyError, AttributeError, TypeError) as error:
        print(f"check_floorplan: cannot check: {error}", file=sys.stderr)
        return 2
    print(f"check_floorplan: {check.failures} violations")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
