#!/usr/bin/env python3
"""Compare the shell of two routed images: pins, I/O logic, clocking sites and placement regions."""
import argparse
import ast
import json
import os
import re
import sys
from collections import defaultdict

# Cells with fixed sites, compared site for site with their settings
SITE_TYPES = ("TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF",
              "DCCA", "DCSC", "DLLDELD", "DDRDLL", "DQSBUFM", "ECLKBRIDGECS", "OSCG")
# Registers, RAMs and multipliers are named after what they hold, so their
# names tell their unit. A LUT is named after some net it reads.
NAMED_TYPES = ("TRELLIS_FF", "DP16KD", "MULT18X18D")
IGNORED_ATTRIBUTES = ("NEXTPNR_BEL", "BEL_STRENGTH", "src", "module_not_derived", "hdlname")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def load(path):
    with open(path) as handle:
        modules = json.load(handle)["modules"]
    tops = [m for m in modules.values() if str(m.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1:
        raise ValueError("%s: expected one top module" % path)
    cells = tops[0]["cells"]
    if not any("NEXTPNR_BEL" in cell["attributes"] for cell in cells.values()):
        raise ValueError("%s holds no placement" % path)
    return cells


def floorplan_regions(path):
    """Region rectangles of the floorplan script, read from its constants without running it"""
    with open(path) as handle:
        tree = ast.parse(handle.read())
    values = {}
    for node in tree.body:
        if isinstance(node, ast.Assign):
            for target in node.targets:
                names = target.elts if isinstance(target, ast.Tuple) else [target]
                try:
                    value = ast.literal_eval(node.value)
                except ValueError:
                    continue
                if isinstance(target, ast.Tuple):
                    for name, item in zip(names, value):
                        values[name.id] = item
                elif isinstance(target, ast.Name):
                    values[target.id] = value
    regions = {"core": (values["CORE_X0"], values["CORE_Y0"], values["CORE_X1"], values["CORE_Y1"])}
    units = list(values.get("CORE_UNITS", ()))
    for name, rectangle, members in values["SHELL_REGIONS"]:
        regions[name] = tuple(rectangle)
        units += list(members)
    for name, rectangle in values.get("RAM_REGIONS", {}).items():
        regions[name + "_ram"] = tuple(rectangle)
    return regions, units


def location(cell):
    match = re.match(r"X(\d+)/Y(\d+)/", cell["attributes"].get("NEXTPNR_BEL", ""))
    return (int(match.group(1)), int(match.group(2))) if match else None


def settings(cell):
    attributes = {key: value for key, value in cell["attributes"].items() if key not in IGNORED_ATTRIBUTES}
    return cell["parameters"], attributes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="routed JSON of the point-to-point image")
    parser.add_argument("second", help="routed JSON of the hub image")
    parser.add_argument("--floorplan", default=os.path.join(ROOT, "constraints", "floorplan.py"))
    parser.add_argument("--processing", default="core", help="the region that may differ between the images")
    args = parser.parse_args()

    try:
        images = [load(args.first), load(args.second)]
        regions, units = floorplan_regions(args.floorplan)
    except (OSError, ValueError, KeyError, SyntaxError) as error:
        print("shell comparison could not run: %s" % error)
        print("SHELL FAIL")
        return 1
    problems = []

    # Sites
    print("%-16s %8s %8s %10s" % ("Cell type", "First", "Second", "Same site"))
    for kind in SITE_TYPES:
        placed = [{name: cell for name, cell in image.items() if cell["type"] == kind} for image in images]
        if not placed[0] and not placed[1]:
            continue
        same = 0
        for name in sorted(set(placed[0]) | set(placed[1])):
            if name not in placed[0] or name not in placed[1]:
                problems.append("%s %s is only in the %s image" % (kind, name, "first" if name in placed[0] else "second"))
                continue
            sites = [placed[i][name]["attributes"].get("NEXTPNR_BEL") for i in (0, 1)]
            if sites[0] is None or sites[0] != sites[1]:
                problems.append("%s %s sits on %s and %s" % (kind, name, sites[0], sites[1]))
                continue
            if settings(placed[0][name]) != settings(placed[1][name]):
                first, second = settings(placed[0][name]), settings(placed[1][name])
                keys = sorted(key for part in (0, 1) for key in set(first[part]) | set(second[part])
                              if first[part].get(key) != second[part].get(key))
                problems.append("%s %s differs in %s" % (kind, name, ", ".join(keys)))
                continue
            same += 1
        by_site = [{cell["attributes"].get("NEXTPNR_BEL"): name for name, cell in group.items()} for group in placed]
        for site in sorted(set(by_site[0]) ^ set(by_site[1]), key=str):
            problems.append("site %s is used by %s in one image only" % (site, kind))
        print("%-16s %8d %8d %10d" % (kind, len(placed[0]), len(placed[1]), same))

    # Regions
    # The rectangles come from the one floorplan script that both images are
    # placed with, so the placements must show each shell unit held in the
    # same region in both images. Held cells that the placer left outside
    # their rectangle are counted, and the pin test judges them.
    print()
    print("%-10s %-18s %11s %11s %14s %14s" % ("Region", "Rectangle", "Held first", "Held second", "Outside first", "Outside second"))
    unit_region = [defaultdict(set), defaultdict(set)]
    held = [defaultdict(int), defaultdict(int)]
    outside = [defaultdict(int), defaultdict(int)]
    for index, image in enumerate(images):
        for name, cell in image.items():
            region = cell["attributes"].get("BTE_REGION")
            if region is None:
                continue
            if region not in regions:
                problems.append("%s is held in region %s, which the floorplan does not define" % (name, region))
                continue
            held[index][region] += 1
            point = location(cell)
            x0, y0, x1, y1 = regions[region]
            if point is None:
                problems.append("%s of region %s is not placed" % (name, region))
            elif not (x0 <= point[0] <= x1 and y0 <= point[1] <= y1):
                outside[index][region] += 1
            owners = [unit for unit in units if name.startswith(unit)]
            if owners and region != args.processing and cell["type"] in NAMED_TYPES:
                unit_region[index][max(owners, key=len)].add(region)
    for region, rectangle in sorted(regions.items()):
        print("%-10s %-18s %11d %11d %14d %14d" % (region, "%d,%d to %d,%d" % rectangle, held[0][region], held[1][region],
                                                   outside[0][region], outside[1][region]))
        if region != args.processing and (held[0][region] == 0) != (held[1][region] == 0):
            problems.append("shell region %s holds cells in one image only" % region)
    for unit in sorted(set(unit_region[0]) | set(unit_region[1])):
        if unit_region[0].get(unit, set()) != unit_region[1].get(unit, set()):
            problems.append("unit %s is held in %s and %s" % (unit, sorted(unit_region[0].get(unit, ())), sorted(unit_region[1].get(unit, ()))))

    print()
    for problem in problems[:50]:
        print("problem: " + problem)
    if len(problems) > 50:
        print("problem: %d more" % (len(problems) - 50))
    if problems:
        print("SHELL FAIL (%d problems)" % len(problems))
        return 1
    print("SHELL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
