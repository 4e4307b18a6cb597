#!/usr/bin/env python3
"""Verdict on the report of the stricter antenna deck. Every gate over the limit is listed with its
worst cumulative ratio; a ratio up to the standing bound (220, as sign-off's closing notes allow
against the limit of 200) is listed and passes, any other item fails."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LIMIT = 200.0

# the cumulative value that each step's rule judges
STEPS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
VALUE = re.compile(r"\[#(\w+)\] float: (\S+)")
POLYGON = re.compile(r"polygon: \((.*)\)")


def read(path):
    root = ElementTree.parse(path).getroot()
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        raise ValueError(f"{path} is not a report database")
    gates = {}
    for item in items.findall("item"):
        category = item.findtext("category").strip("'")
        cell = item.findtext("cell")
        values = [value.text or "" for value in item.find("values").findall("value")]
        shapes = [POLYGON.match(text) for text in values]
        polygon = next((shape.group(1) for shape in shapes if shape), None)
        if polygon is None:
            raise ValueError(f"item of {category} without a polygon")
        ratios = {name: float(number) for text in values for name, number in VALUE.findall(text)}
        rule, _, step = category.partition("_")
        key = STEPS.get(step) if rule in ("Ant.b", "Ant.d") else None
        ratio = ratios.get(key) if key else None
        if key and ratio is None:
            raise ValueError(f"item of {category} without {key}")
        gate = gates.setdefault((cell, polygon), {"ratio": None, "steps": [], "rules": set()})
        gate["rules"].add(rule)
        gate["steps"].append(step or rule)
        if ratio is not None and (gate["ratio"] is None or ratio > gate["ratio"][0]):
            gate["ratio"] = (ratio, step)
    return gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("topcell")
    parser.add_argument("--stand", type=float, default=220.0)
    args = parser.parse_args()
    try:
        gates = read(args.report)
    except (OSError, ValueError, ElementTree.ParseError, AttributeError) as error:
        print(f"ANTENNA FAIL {args.topcell}: {error}")
        return 1
    failing = standing = 0
    for (cell, polygon), gate in sorted(gates.items(), key=lambda entry: -(entry[1]["ratio"] or (1e9, ""))[0]):
        points = [tuple(map(float, point.split(","))) for point in polygon.split(";")]
        x = min(point[0] for point in points)
        y = min(point[1] for point in points)
        stands = gate["ratio"] is not None and gate["rules"] == {"Ant.b"} and gate["ratio"][0] <= args.stand
        if stands:
            standing += 1
        else:
            failing += 1
        figure = f"{gate['ratio'][0]:.1f} on {gate['ratio'][1]}" if gate["ratio"] else "no ratio"
        print(f"{'stands' if stands else 'over  '}  {cell} gate at ({x:.3f}, {y:.3f}): {figure}, "
              f"rules {', '.join(sorted(gate['rules']))} at {', '.join(gate['steps'])}")
    verdict = "FAIL" if failing else "PASS"
    print(f"ANTENNA {verdict} {args.topcell}: {failing} gates over {args.stand:.0f}, "
          f"{standing} over the limit of {LIMIT:.0f} and up to {args.stand:.0f} standing")
    return 1 if failing else 0


if __name__ == "__main__":
    sys.exit(main())
