import json
import os
import re
from collections import Counter

import odb

NORTH = [("sample", "smp"), ("code", "code"), ("control", "ctl"), ("phase", "phase")]
SOUTH = [("dump", "dump"), ("peak", "peak"), ("readout", "rd")]
PARTS = ["u_part0", "u_part1", "u_part2", "u_part3"]
WEST_INPUTS = ["clk", "rst_n", "scan_en", "test_mode"]


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    return block, block.getDbUnitsPerMicron()


def plain(name):
    return name.replace("\\", "")


def group(name):
    name = plain(name)
    name = re.sub(r"\$_[A-Z0-9_]+_?$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def signal_terms(master):
    inputs = [t for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND") and t.getIoType() == "INPUT"]
    outputs = [t for t in master.getMTerms() if t.getSigType() not in ("POWER", "GROUND") and t.getIoType() == "OUTPUT"]
    return inputs, outputs


def kind(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "partition" if master.getName() == "corr_part" else "macro"
    inputs, outputs = signal_terms(master)
    if master.isSequential():
        return "clock gate" if master.findMTerm("GCLK") else "register"
    if not inputs and len(outputs) == 1:
        return "tie"
    if len(inputs) == 1 and not outputs:
        return "diode"
    if len(inputs) == 1 and len(outputs) == 1:
        return "repeater"
    return "logic"


# routed length of a net by layer, um, or None for a net without wire
def wire_lengths(net, dbu):
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    lengths = Counter()
    points = {}
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer().getName()
            last = None
        elif op == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer().getName()
            last = points.get(decoder.getJunctionValue())
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2]) if op == odb.dbWireDecoder.POINT else tuple(decoder.getPoint_ext()[:2])
            if last is not None:
                lengths[layer] += abs(point[0] - last[0]) + abs(point[1] - last[1])
            points[decoder.getJunctionId()] = point
            last = point
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if op == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom, top = via.getBottomLayer().getName(), via.getTopLayer().getName()
            layer = top if layer == bottom else bottom
            if last is not None:
                points[decoder.getJunctionId()] = last
    return {name: value / dbu for name, value in lengths.items() if value}


def term_xy(term, dbu):
    if isinstance(term, odb.dbBTerm):
        box = term.getBBox()
        return (box.xCenter() / dbu, box.yCenter() / dbu)
    found, x, y = term.getAvgXY()
    if not found:
        box = term.getInst().getBBox()
        return (box.xCenter() / dbu, box.yCenter() / dbu)
    return (x / dbu, y / dbu)


def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    found = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def describe(term):
    if term is None:
        return {"kind": "none", "name": "undriven"}
    if isinstance(term, odb.dbBTerm):
        return {"kind": "port", "name": plain(term.getName())}
    inst = term.getInst()
    return {
        "kind": kind(inst),
        "name": f"{plain(inst.getName())}/{term.getMTerm().getName()}",
        "group": group(inst.getName()),
        "master": inst.getMaster().getName(),
    }


class Path:
    def __init__(self):
        self.nets = []
        self.repeaters = []
        self.diodes = 0

    def add_net(self, net):
        self.nets.append(net)
        self.diodes += sum(1 for iterm in net.getITerms() if kind(iterm.getInst()) == "diode")


# from a load back through repeaters to what drives it
def trace_back(term):
    path = Path()
    net = term.getNet()
    while net is not None:
        path.add_net(net)
        source = driver(net)
        if isinstance(source, odb.dbITerm) and kind(source.getInst()) == "repeater":
            inst = source.getInst()
            path.repeaters.append(inst)
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            net = inputs[0].getNet()
            continue
        return source, path
    return None, path


# from a driver forward through repeaters to every load that is not one
def trace_forward(net, path=None):
    path = path or Path()
    path.add_net(net)
    ends = []
    for load in loads(net):
        if isinstance(load, odb.dbITerm) and kind(load.getInst()) == "repeater":
            inst = load.getInst()
            branch = Path()
            branch.nets, branch.repeaters, branch.diodes = list(path.nets), path.repeaters + [inst], path.diodes
            outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal() and iterm.getNet() is not None]
            for output in outputs:
                ends += trace_forward(output.getNet(), branch)
        elif isinstance(load, odb.dbITerm) and kind(load.getInst()) == "diode":
            continue
        else:
            ends.append((load, path))
    return ends


def path_record(start, end, path, dbu):
    layers = Counter()
    routed = True
    for net in path.nets:
        lengths = wire_lengths(net, dbu)
        if lengths is None:
            routed = False
        else:
            layers.update(lengths)
    end_xy = term_xy(end, dbu)
    start_xy = term_xy(start, dbu) if start is not None else end_xy
    return {
        "start": describe(start),
        "end": describe(end),
        "start_xy": start_xy,
        "end_xy": end_xy,
        "distance": abs(end_xy[0] - start_xy[0]) + abs(end_xy[1] - start_xy[1]),
        "nets": [plain(net.getName()) for net in path.nets],
        "net_names": [net.getName() for net in path.nets],
        "routed": routed,
        "layers": dict(layers),
        "repeaters": [inst.getMaster().getName() for inst in path.repeaters],
        "repeater_names": [plain(inst.getName()) for inst in path.repeaters],
        "diodes": path.diodes,
    }


def part_label(term):
    if term is None:
        return "open"
    if isinstance(term, odb.dbITerm) and term.getInst().getName() in PARTS:
        return "P" + term.getInst().getName()[-1]
    if isinstance(term, odb.dbITerm) and kind(term.getInst()) == "tie":
        return "tie"
    return "top"


def bus_width(master, name):
    bits = [int(m.group(1)) for t in master.getMTerms() if (m := re.fullmatch(rf"{name}\[(\d+)\]", t.getName()))]
    return max(bits) + 1 if bits else 0


def placement(inst, dbu):
    box = inst.getBBox()
    return {"x": box.xMin() / dbu, "y": box.yMin() / dbu, "orient": inst.getOrient()}


# hops of the top: each partition input traced back to its source, P0's uplink outputs forward
def top_buses(block, dbu):
    parts = {name: block.findInst(name) for name in PARTS}
    missing = [name for name, inst in parts.items() if inst is None]
    if missing:
        raise SystemExit(f"bus plan: no instance {missing} in {block.getName()}")
    master = parts["u_part0"].getMaster()
    hops = []
    for direction, buses in (("north", NORTH), ("south", SOUTH)):
        for bus, prefix in buses:
            width = bus_width(master, f"{prefix}_in")
            for index, name in enumerate(PARTS):
                for bit in range(width):
                    pin = parts[name].findITerm(f"{prefix}_in[{bit}]")
                    start, path = trace_back(pin)
                    record = path_record(start, pin, path, dbu)
                    record.update(bus=bus, pin=prefix, bit=bit, direction=direction,
                                  hop=f"{part_label(start)} > P{index}")
                    hops.append(record)
            if direction == "south":
                for bit in range(width):
                    pin = parts["u_part0"].findITerm(f"{prefix}_out[{bit}]")
                    if pin.getNet() is None:
                        continue
                    for end, path in trace_forward(pin.getNet()):
                        record = path_record(pin, end, path, dbu)
                        record.update(bus=bus, pin=prefix, bit=bit, direction=direction, hop="P0 > top")
                        hops.append(record)
    return hops


def top_services(block, dbu):
    parts = {name: block.findInst(name) for name in PARTS}
    services = []
    for signal in WEST_INPUTS + ["part_index[0]", "part_index[1]"]:
        for index, name in enumerate(PARTS):
            pin = parts[name].findITerm(signal)
            start, path = trace_back(pin)
            record = path_record(start, pin, path, dbu)
            source = describe(start)
            label = source["name"] if source["kind"] == "port" else part_label(start)
            record.update(signal=signal, hop=f"{label} > P{index}")
            services.append(record)

    # chains 0 and 1 run through the partitions in turn
    for chain in (0, 1):
        for index, name in enumerate(PARTS):
            pin = parts[name].findITerm(f"scan_in[{chain}]")
            start, path = trace_back(pin)
            record = path_record(start, pin, path, dbu)
            record.update(signal=f"scan chain {chain}", hop=f"{part_label(start)} > P{index}")
            services.append(record)
        port = block.findBTerm(f"scan_out[{chain}]")
        start, path = trace_back(port)
        record = path_record(start, port, path, dbu)
        record.update(signal=f"scan chain {chain}", hop=f"{part_label(start)} > top")
        services.append(record)

    # every net on the way from a port to the partitions' west pins, once
    nets = {}
    for record in services:
        for net_name in record["net_names"]:
            if plain(net_name) in nets:
                continue
            net = block.findNet(net_name)
            source = driver(net)
            sinks = loads(net)
            lengths = wire_lengths(net, dbu)
            nets[plain(net_name)] = {
                "signal": record["signal"],
                "driver": describe(source),
                "loads": len(sinks),
                "partition_pins": sum(1 for s in sinks if isinstance(s, odb.dbITerm) and s.getInst().getName() in PARTS),
                "routed": lengths is not None,
                "layers": lengths or {},
                "sig_type": net.getSigType(),
            }
    return services, nets


# a chain of the top's own registers, register by register through the scan inputs
def chain_walk(block, chain):
    port = block.findBTerm(f"scan_in[{chain}]")
    if port is None or port.getNet() is None:
        return None
    registers = 0
    repeaters = Counter()
    net = port.getNet()
    for _ in range(100000):
        ends = trace_forward(net)
        scan = []
        for end, path in ends:
            if isinstance(end, odb.dbBTerm) and plain(end.getName()) == f"scan_out[{chain}]":
                repeaters.update(inst.getMaster().getName() for inst in path.repeaters)
                return {"chain": chain, "registers": registers, "repeaters": dict(repeaters), "complete": True}
            if isinstance(end, odb.dbITerm) and end.getMTerm().getName() == "SCD":
                scan.append((end, path))
        if len(scan) != 1:
            return {"chain": chain, "registers": registers, "repeaters": dict(repeaters), "complete": False}
        end, path = scan[0]
        repeaters.update(inst.getMaster().getName() for inst in path.repeaters)
        registers += 1
        outputs = [i for i in end.getInst().getITerms() if i.isOutputSignal() and i.getNet() is not None]
        if not outputs:
            return {"chain": chain, "registers": registers, "repeaters": dict(repeaters), "complete": False}
        net = outputs[0].getNet()
    return {"chain": chain, "registers": registers, "repeaters": dict(repeaters), "complete": False}


# the registers one gate behind an output that a merge drives
def behind(term, dbu):
    if not isinstance(term, odb.dbITerm) or kind(term.getInst()) != "logic":
        return []
    found = []
    for iterm in term.getInst().getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            source, path = trace_back(iterm)
            if source is not None:
                found.append({**describe(source), "xy": term_xy(source, dbu)})
    return found


# inside the partition: every bus pin to its entry register, every output register to its pin
def part_buses(block, dbu):
    segments = []
    for direction, buses in (("north", NORTH), ("south", SOUTH)):
        for bus, prefix in buses:
            for bterm in block.getBTerms():
                match = re.fullmatch(rf"{prefix}_(in|out)\[(\d+)\]", bterm.getName())
                if not match or bterm.getNet() is None:
                    continue
                side, bit = match.group(1), int(match.group(2))
                if side == "in":
                    for end, path in trace_forward(bterm.getNet()):
                        record = path_record(bterm, end, path, dbu)
                        record.update(bus=bus, pin=f"{prefix}_in", bit=bit, direction=direction, hop="pin > register")
                        segments.append(record)
                else:
                    start, path = trace_back(bterm)
                    record = path_record(start, bterm, path, dbu)
                    record.update(bus=bus, pin=f"{prefix}_out", bit=bit, direction=direction, hop="register > pin")
                    record["behind"] = behind(start, dbu)
                    segments.append(record)
    return segments


def part_services(block, dbu):
    found = []
    for name in WEST_INPUTS + ["part_index[0]", "part_index[1]", "scan_in[0]", "scan_in[1]"]:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            continue
        ends = trace_forward(bterm.getNet())
        repeaters = Counter()
        nets = set()
        for end, path in ends:
            for inst in path.repeaters:
                repeaters[inst.getName()] = inst.getMaster().getName()
            nets.update(net.getName() for net in path.nets)
        layers = Counter()
        routed = True
        for net_name in nets:
            lengths = wire_lengths(block.findNet(net_name), dbu)
            if lengths is None:
                routed = False
            else:
                layers.update(lengths)
        found.append({
            "pin": name,
            "pin_xy": term_xy(bterm, dbu),
            "loads": Counter(describe(end)["kind"] for end, path in ends),
            "load_groups": Counter(describe(end).get("group", describe(end)["name"]) for end, path in ends).most_common(4),
            "repeaters": Counter(repeaters.values()),
            "depth": max((len(path.repeaters) for end, path in ends), default=0),
            "routed": routed,
            "layers": dict(layers),
        })
    for name in ("scan_out[0]", "scan_out[1]"):
        bterm = block.findBTerm(name)
        start, path = trace_back(bterm)
        record = path_record(start, bterm, path, dbu)
        found.append({
            "pin": name,
            "pin_xy": term_xy(bterm, dbu),
            "loads": {describe(start)["kind"]: 1},
            "load_groups": [(describe(start).get("group", describe(start)["name"]), 1)],
            "repeaters": Counter(record["repeaters"]),
            "depth": len(record["repeaters"]),
            "routed": record["routed"],
            "layers": record["layers"],
        })
    return found


def main():
    data = {}
    top = os.environ.get("BUS_PLAN_TOP", "")
    part = os.environ.get("BUS_PLAN_PART", "")
    if top:
        block, dbu = load(top)
        data["top"] = {
            "database": top,
            "die": [block.getDieArea().dx() / dbu, block.getDieArea().dy() / dbu],
            "partitions": {name: placement(block.findInst(name), dbu) for name in PARTS},
            "hops": top_buses(block, dbu),
        }
        data["top"]["services"], data["top"]["service_nets"] = top_services(block, dbu)
        data["top"]["chains"] = [chain_walk(block, chain) for chain in (2, 3)]
    if part:
        block, dbu = load(part)
        data["part"] = {
            "database": part,
            "die": [block.getDieArea().dx() / dbu, block.getDieArea().dy() / dbu],
            "segments": part_buses(block, dbu),
            "services": part_services(block, dbu),
        }
    with open(os.environ["BUS_PLAN_JSON"], "w") as file:
        json.dump(data, file, indent=1)
    print(f"bus plan: {', '.join(data)} written to {os.environ['BUS_PLAN_JSON']}")


main()
