#!/usr/bin/env python3
import csv
import json
import sys
from collections import Counter, defaultdict
from pathlib import Path

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
BUSES = ["sample", "code", "control", "phase", "dump", "peak", "readout"]
NORTH_HOPS = ["top > P0", "P0 > P1", "P1 > P2", "P2 > P3"]
SOUTH_HOPS = ["open > P3", "tie > P3", "P3 > P2", "P2 > P1", "P1 > P0", "P0 > top"]


def table(caption, header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)

    def line(row):
        return ("   " + " ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    text = [f".. table:: {caption}", "", rule, line(header), rule]
    text += [line(row) for row in rows] or [line(["(none)"] + [""] * (len(header) - 1))]
    text += [rule, ""]
    return "\n".join(text)


def cells(masters):
    counts = Counter(master.replace("sg13g2_", "") for master in masters)
    return ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"


def um(value):
    return f"{value:,.0f}" if value >= 10 else f"{value:.1f}"


def spread(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return f"x {um(min(xs))} to {um(max(xs))}, y {um(min(ys))} to {um(max(ys))}"


def order(hop):
    hops = NORTH_HOPS + SOUTH_HOPS
    return hops.index(hop) if hop in hops else len(hops)


# bus hops in the order of the bus, service hops by the partition they reach
def hop_rows(records, key):
    grouped = defaultdict(list)
    for record in records:
        grouped[(record[key], record["hop"])].append(record)

    def position(item):
        name, hop = item[0]
        rank = BUSES.index(name) if name in BUSES else len(BUSES)
        if key == "signal" and hop not in NORTH_HOPS + ["P3 > top"]:
            return (rank, name, hop.split(" > ")[-1])
        return (rank, name, f"{order(hop):02d}")

    return sorted(grouped.items(), key=position)


def wire(record):
    return sum(record["layers"].values())


def route_tables(records, title):
    rows = []
    layer_rows = []
    routed = all(record["routed"] for record in records)
    for (bus, hop), group in hop_rows(records, "bus"):
        bits = len({record["bit"] for record in group})
        repeaters = [master for record in group for master in record["repeaters"]]
        longest = max(group, key=lambda record: (wire(record), record["distance"]))
        rows.append([
            bus, hop, bits,
            um(sum(wire(record) for record in group)) if routed else "unrouted",
            um(wire(longest)) if routed else "",
            um(max(record["distance"] for record in group)),
            len(repeaters),
            max(len(record["repeaters"]) for record in group),
            cells(repeaters),
            sum(record["diodes"] for record in group),
        ])
        if routed:
            totals = Counter()
            for record in group:
                totals.update(record["layers"])
            layer_rows.append([bus, hop] + [um(totals[layer]) if totals[layer] else "" for layer in LAYERS])
    text = [table(f"{title}: routed wire of the nets on each path (centre lines, branches included), "
                  f"pin-to-pin distance and repeaters",
                  ["Bus", "Hop", "Bits", "Wire, um", "Longest, um", "Distance, um", "Repeaters", "Most on a bit",
                   "Cells", "Diodes"], rows)]
    if routed:
        used = [index for index, layer in enumerate(LAYERS) if any(row[2 + index] for row in layer_rows)]
        text.append(table(f"{title}: wire by layer, um", ["Bus", "Hop"] + [LAYERS[index] for index in used],
                          [row[:2] + [row[2 + index] for index in used] for row in layer_rows]))
    return text


def register_rows(entries, level):
    grouped = defaultdict(list)
    for bus, role, described, xy in entries:
        if described["kind"] != "register":
            continue
        instance = described["name"].rsplit("/", 1)[0]
        grouped[(bus, role, described["group"])].append((instance, described["master"], xy))
    rows = []
    for (bus, role, name), found in sorted(grouped.items(), key=lambda item: (BUSES.index(item[0][0]), item[0][1])):
        unique = {instance: (master, xy) for instance, master, xy in found}
        rows.append([bus, role, level, name, len(unique), cells(master for master, xy in unique.values()),
                     spread([xy for master, xy in unique.values()])])
    return rows


def top_tables(top):
    text = [f".. bus plan of {top['database']}", ""]
    text.append(table("Partition origins in the top, um",
                      ["Instance", "x", "y", "Orientation"],
                      [[name, f"{place['x']:.2f}", f"{place['y']:.2f}", place["orient"]]
                       for name, place in sorted(top["partitions"].items())]))
    text += route_tables(top["hops"], "Partition buses by hop")

    entries = []
    for record in top["hops"]:
        if record["hop"] == "top > P0":
            entries.append((record["bus"], "launch", record["start"], record["start_xy"]))
        if record["hop"] == "P0 > top":
            entries.append((record["bus"], "receive", record["end"], record["end_xy"]))
    text.append(table("Pipeline registers of the top at the buses, pin places in um",
                      ["Bus", "Role", "Level", "Registers", "Bits", "Cells", "Place"], register_rows(entries, "top")))

    others = [record for record in top["hops"]
              if record["hop"] == "top > P0" and record["start"]["kind"] != "register"
              or record["hop"] == "P0 > top" and record["end"]["kind"] != "register"]
    if others:
        text.append(table("Bus bits whose top end is not a register",
                          ["Bus", "Bit", "Hop", "Top end"],
                          [[r["bus"], r["bit"], r["hop"], (r["start"] if r["hop"] == "top > P0" else r["end"])["name"]]
                           for r in others]))

    rows = []
    for (signal, hop), group in hop_rows(top["services"], "signal"):
        record = group[0]
        rows.append([signal, hop, len(record["repeaters"]), cells(record["repeaters"]),
                     um(wire(record)) if record["routed"] else "unrouted", ", ".join(record["nets"])])
    text.append(table("Service paths to the partitions' west pins (a shared net counts whole on every path)",
                      ["Signal", "Hop", "Repeaters", "Cells", "Wire, um", "Nets"], rows))

    rows = []
    for name, net in top["service_nets"].items():
        layers = ", ".join(f"{layer} {um(length)}" for layer, length in sorted(net["layers"].items(), key=lambda item: LAYERS.index(item[0]) if item[0] in LAYERS else 99))
        rows.append([net["signal"], name, net["driver"]["name"], net["loads"], net["partition_pins"],
                     um(sum(net["layers"].values())) if net["routed"] else "unrouted", layers])
    text.append(table("Service nets", ["Signal", "Net", "Driver", "Loads", "Partition pins", "Wire, um", "By layer, um"],
                      rows))

    rows = [[chain["chain"], chain["registers"], cells(Counter(chain["repeaters"]).elements()),
             "yes" if chain["complete"] else "no"] for chain in top["chains"] if chain]
    text.append(table("Scan chains of the top's own registers",
                      ["Chain", "Registers", "Repeaters", "Traced to scan_out"], rows))
    return text


def part_tables(part):
    text = [f".. inside the partition, from {part['database']}", ""]
    text += route_tables(part["segments"], "Inside the partition")
    entries = []
    for record in part["segments"]:
        if record["hop"] == "pin > register":
            entries.append((record["bus"], "entry", record["end"], record["end_xy"]))
        elif record["start"]["kind"] == "register":
            entries.append((record["bus"], "output", record["start"], record["start_xy"]))
        else:
            for source in record.get("behind", []):
                entries.append((record["bus"], "behind merge", source, source["xy"]))
    text.append(table("Pipeline registers of the partition at its bus pins, in partition coordinates, um",
                      ["Bus", "Role", "Level", "Registers", "Bits", "Cells", "Place"], register_rows(entries, "partition")))

    rows = []
    for service in part["services"]:
        loads = ", ".join(f"{count} {name}" for name, count in sorted(service["loads"].items()))
        rows.append([service["pin"], f"{service['pin_xy'][1]:.2f}", loads, cells(Counter(service["repeaters"]).elements()),
                     service["depth"], um(sum(service["layers"].values())) if service["routed"] else "unrouted"])
    text.append(table("West pins inside the partition",
                      ["Pin", "y, um", "Loads", "Repeaters", "Depth", "Wire, um"], rows))
    return text


def slack_tables(path):
    rows = defaultdict(dict)
    with open(path) as file:
        for row in csv.DictReader(file):
            key = (row["bus"], row["hop"], row["mode"])
            rows[key][f"setup {row['corner']}"] = row["setup"]
            rows[key][f"hold {row['corner']}"] = row["hold"]
    body = []
    def position(item):
        (bus, hop, mode), values = item
        return (mode, BUSES.index(bus) if bus in BUSES else len(BUSES), bus, order(hop), hop)

    for (bus, hop, mode), values in sorted(rows.items(), key=position):
        body.append([bus, hop, mode] + [values.get(f"{check} {corner}", "") for check in ("setup", "hold")
                                        for corner in ("slow", "fast")])
    return [f".. slack from {path}", "",
            table("Worst slack through each hop's receiving pins, ns",
                  ["Bus", "Hop", "Mode", "Setup slow", "Setup fast", "Hold slow", "Hold fast"], body)]


def main():
    data = json.loads(Path(sys.argv[1]).read_text())
    out = Path(sys.argv[2])
    slack = sys.argv[3] if len(sys.argv) > 3 else ""
    text = []
    if "top" in data:
        text += top_tables(data["top"])
    if "part" in data:
        text += part_tables(data["part"])
    if slack and Path(slack).is_file():
        text += slack_tables(slack)
    out.write_text("\n".join(text))
    print(f"bus plan: {out}")


main()
