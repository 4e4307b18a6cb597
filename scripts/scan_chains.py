#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib",
]

# cells that a chain may pass between flops: type, input, output, inverting
PASS_THROUGH = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X", False),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", True),
    (re.compile(r"sg13g2_dllrq_\d+$"), "D", "Q", False),
]
# cells between a clock port and a flop: type, input, output
CLOCK_CELLS = [
    (re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$"), "A", "X"),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), "CLK", "GCLK"),
]
SEQUENTIAL = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w+)$")


class ChainError(Exception):
    pass


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        module = design["modules"][top]
        self.cells = module["cells"]
        self.loads = {}
        self.driver = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if port not in directions:
                    raise ChainError(f"{name} ({cell['type']}) has no direction for pin {port}")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[port] == "input":
                        self.loads.setdefault(bit, []).append((name, port))
                    else:
                        self.driver[bit] = (name, port)
        self.inputs = {}
        self.outputs = {}
        for port, info in module["ports"].items():
            for index, bit in enumerate(info["bits"]):
                label = f"{port}[{index}]" if len(info["bits"]) > 1 else port
                if isinstance(bit, str):
                    continue
                if info["direction"] == "input":
                    self.inputs[bit] = label
                else:
                    self.outputs.setdefault(bit, []).append(label)
        self.clock_cache = {}

    def pin(self, cell, port):
        bits = self.cells[cell]["connections"].get(port, [])
        if len(bits) != 1 or isinstance(bits[0], str):
            return None
        return bits[0]

    def is_scan_flop(self, cell):
        connections = self.cells[cell]["connections"]
        return "SCD" in connections and "SCE" in connections

    def follow(self, bit):
        """Scan flops and scan_out ports that a bit reaches through buffers, with the inversion."""
        found = []
        stack = [(bit, False)]
        seen = set()
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for label in self.outputs.get(bit, []):
                if label.startswith("scan_out"):
                    found.append(("port", label, inverted))
            for cell, port in self.loads.get(bit, []):
                kind = self.cells[cell]["type"]
                if port == "SCD" and self.is_scan_flop(cell):
                    found.append(("flop", cell, inverted))
                    continue
                for pattern, source, sink, inverting in PASS_THROUGH:
                    if pattern.match(kind) and port == source:
                        out = self.pin(cell, sink)
                        if out is not None:
                            stack.append((out, inverted ^ inverting))
        return found

    def clock_port(self, cell):
        bit = self.pin(cell, "CLK")
        if bit is None:
            raise ChainError(f"{cell} has no clock")
        path = []
        while bit not in self.inputs:
            if bit in self.clock_cache:
                break
            path.append(bit)
            if bit not in self.driver:
                raise ChainError(f"the clock of {cell} has no driver")
            driver, port = self.driver[bit]
            kind = self.cells[driver]["type"]
            for pattern, source, sink in CLOCK_CELLS:
                if pattern.match(kind) and port == sink:
                    bit = self.pin(driver, source)
                    break
            else:
                raise ChainError(f"the clock of {cell} comes from {driver} ({kind})")
        port = self.clock_cache.get(bit) or self.inputs[bit]
        for step in path:
            self.clock_cache[step] = port
        return port


def trace(top, out, netlists):
    for path in LIBERTY + netlists:
        if not os.path.isfile(path):
            raise ChainError(f"missing {path}")
    script = "; ".join(
        [f"read_liberty -lib {path}" for path in LIBERTY]
        + [f"read_verilog {' '.join(netlists)}", f"hierarchy -check -top {top}", "flatten", f"write_json {out}.netlist.json"]
    )
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ChainError("yosys could not read the netlist:\n" + (result.stdout + result.stderr)[-2000:])
    netlist = Netlist(f"{out}.netlist.json", top)
    os.remove(f"{out}.netlist.json")

    scan_inputs = sorted((label, bit) for bit, label in netlist.inputs.items() if label.startswith("scan_in"))
    if not scan_inputs:
        raise ChainError(f"{top} has no scan_in port")
    chains = []
    chained = set()
    for label, bit in scan_inputs:
        index = int(re.search(r"\[(\d+)\]", label).group(1)) if "[" in label else 0
        flops = []
        inverted = False
        while True:
            ends = netlist.follow(bit)
            if len(ends) != 1:
                where = flops[-1] if flops else label
                what = ", ".join(f"{kind} {name}" for kind, name, _ in ends) or "nothing"
                raise ChainError(f"chain {index}: after {len(flops)} flops, {where} reaches {what}")
            kind, name, flip = ends[0]
            inverted ^= flip
            if kind == "port":
                scan_out = name
                break
            if name in chained:
                raise ChainError(f"chain {index}: {name} is reached twice")
            chained.add(name)
            flops.append(name)
            bit = netlist.pin(name, "Q")
            if bit is None:
                raise ChainError(f"chain {index}: {name} has no Q")
        if scan_out != f"scan_out[{index}]":
            raise ChainError(f"chain {index}: {label} arrives at {scan_out}")
        if not flops:
            raise ChainError(f"chain {index}: {label} reaches {scan_out} without a flop")
        clocks = sorted({netlist.clock_port(flop) for flop in flops})
        if len(clocks) != 1:
            raise ChainError(f"chain {index} mixes the clocks {', '.join(clocks)}")
        chains.append({"index": index, "scan_in": label, "scan_out": scan_out, "clock": clocks[0],
                       "length": len(flops), "inverted": inverted, "flops": flops})

    scan_flops = {name for name in netlist.cells if netlist.is_scan_flop(name)}
    plain = sorted(name for name, cell in netlist.cells.items()
                   if SEQUENTIAL.match(cell["type"]) and name not in scan_flops
                   and not cell["type"].startswith("sg13g2_dllrq"))
    loose = sorted(scan_flops - chained)
    if plain:
        raise ChainError(f"{len(plain)} flops are not scan flops, such as {', '.join(plain[:5])}")
    if loose:
        raise ChainError(f"{len(loose)} scan flops are on no chain, such as {', '.join(loose[:5])}")

    with open(f"{out}.json", "w") as handle:
        json.dump(chains, handle, indent=1)
    with open(f"{out}.plusargs", "w") as handle:
        for chain in chains:
            index = chain["index"]
            handle.write(f"+length{index}={chain['length']}\n")
            handle.write(f"+inverted{index}={int(chain['inverted'])}\n")
            handle.write(f"+host{index}={int(chain['clock'] == 'host_clk')}\n")
    for chain in chains:
        print(f"chain {chain['index']}: {chain['scan_in']} to {chain['scan_out']} on {chain['clock']}, "
              f"{chain['length']} flops{', inverted' if chain['inverted'] else ''}")
    print(f"{len(chained)} scan flops, all on a chain")


def instance(text, name):
    """The text of an instance in a netlist, from its name to the semicolon."""
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name)
    written = re.escape(name) if plain else re.escape("\\" + name) + r"\s"
    found = re.search(r"\s" + written + r"\s*\(", text)
    if not found:
        raise ChainError(f"{name} is not in the netlist")
    return found.start(), text.index(";", found.start())


def break_chain(mode, chains_path, source, target):
    """A copy of the netlist with one flop of chain 0 cut off its chain, to see the checks fail."""
    with open(chains_path) as handle:
        flops = json.load(handle)[0]["flops"]
    if len(flops) < 12:
        raise ChainError("chain 0 is too short to break")
    victim = flops[10]
    with open(source) as handle:
        text = handle.read()
    start, end = instance(text, victim)
    cell = text[start:end]
    if mode == "enable":
        patched = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", cell)
    elif mode == "data":
        net = re.search(r"\.Q\(([^)]*)\)", text[slice(*instance(text, flops[8]))]).group(1)
        patched = re.sub(r"\.SCD\([^)]*\)", lambda match: f".SCD({net})", cell)
    else:
        raise ChainError(f"unknown break {mode}")
    if patched == cell:
        raise ChainError(f"no pin to break on {victim}")
    with open(target, "w") as handle:
        handle.write(text[:start] + patched + text[end:])
    print(f"broken: {victim}, {'SCE tied low' if mode == 'enable' else 'SCD from ' + flops[8]}")


USAGE = """usage: scan_chains.py trace TOP OUT NETLIST...
       scan_chains.py break enable|data CHAINS.json NETLIST BROKEN_NETLIST"""


def main(argv):
    try:
        if len(argv) >= 4 and argv[1] == "trace":
            trace(argv[2], argv[3], argv[4:])
        elif len(argv) == 6 and argv[1] == "break":
            break_chain(*argv[2:])
        else:
            print(USAGE)
            return 2
    except ChainError as error:
        print(f"scan chains: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
