#!/usr/bin/env python3
"""Release summary from the outputs of make release."""
import argparse
import os
import re
import sys

VARIANTS = ("p2p", "hub")


def read(path):
    with open(path) as f:
        return f.read()


def image_row(stem):
    """Every check of one routed image: clocks, crossings, hold, bitstream."""
    row = {"clocks": None, "worst": "", "crossings": None, "hold": None, "bit": os.path.exists(stem + ".bit"),
           "problems": []}

    if os.path.exists(stem + ".summary.txt"):
        clocks = re.findall(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(met|MISSED)\s*$", read(stem + ".summary.txt"), re.M)
        if clocks:
            row["clocks"] = all(result == "met" for _, _, _, result in clocks)
            proc = [(float(a), float(t)) for name, a, t, _ in clocks if name.endswith("proc_clk")]
            row["worst"] = ", ".join("%s %.1f" % (name.replace("$glbnet$", "").replace("_clk", "").replace("_clock", ""),
                                                  float(a))
                                     for name, a, t, r in clocks if not name.startswith("$glbnet$g_conv"))
        else:
            row["problems"].append("no clock in the summary")
    else:
        row["problems"].append("no summary")

    if os.path.exists(stem + ".crossings.txt"):
        match = re.search(r"^(\d+) crossings checked, (\d+) problems?$", read(stem + ".crossings.txt"), re.M)
        if match:
            row["crossings"] = int(match.group(2)) == 0
        else:
            row["problems"].append("no crossing verdict")
    else:
        row["problems"].append("no crossing check")

    if os.path.exists(stem + ".hold.txt"):
        text = read(stem + ".hold.txt")
        match = re.search(r"^HOLD (PASS|FAIL)(.*)$", text, re.M)
        if match:
            row["hold"] = match.group(1) == "PASS"
            row["hold_text"] = match.group(2).strip()
        else:
            row["problems"].append("no hold verdict")
    else:
        row["problems"].append("no hold check")
    return row


def verdict(path, pattern):
    """True, False or None (no verdict) from the last matching line of a report."""
    if not os.path.exists(path):
        return None, "missing"
    found = re.findall(pattern, read(path), re.M)
    if not found:
        return None, "no verdict line"
    return found[-1][0] == "PASS", "".join(found[-1]).strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build")
    parser.add_argument("--seeds", default="1 2 3 4")
    parser.add_argument("--committed", default="2")
    parser.add_argument("--nused", default="192")
    args = parser.parse_args()

    seeds = args.seeds.split()
    failures = []
    print("| Image | Seed | Every clock | Crossings | Hold | Bitstream | MHz |")
    print("|---|---|---|---|---|---|---|")
    met = {}
    for variant in VARIANTS:
        for seed in seeds:
            stem = os.path.join(args.build, "pnr", "%s-%s-s%s" % (variant, args.nused, seed))
            row = image_row(stem)
            word = {True: "pass", False: "FAIL", None: "none"}
            print("| %s | %s | %s | %s | %s | %s | %s |" % (
                variant, seed, word[row["clocks"]], word[row["crossings"]], word[row["hold"]],
                "packed" if row["bit"] else "none", row["worst"] or "; ".join(row["problems"])))
            good = row["clocks"] and row["crossings"] and row["hold"] and row["bit"] and not row["problems"]
            met[(variant, seed)] = bool(good)
            if row["crossings"] is not True:
                failures.append("%s seed %s: crossing check not clean" % (variant, seed))
            if row["problems"]:
                failures.append("%s seed %s: %s" % (variant, seed, "; ".join(row["problems"])))

    for variant in VARIANTS:
        others = [seed for seed in seeds if seed != args.committed and met.get((variant, seed))]
        if not met.get((variant, args.committed)):
            failures.append("%s: the committed seed %s does not meet every clock and hold" % (variant, args.committed))
        if not others:
            failures.append("%s: no seed other than %s meets every clock and hold" % (variant, args.committed))

    print()
    parts = [
        ("full-size runs", os.path.join(args.build, "fullsize", "report.txt"), r"^FULLSIZE (PASS|FAIL)(.*)$"),
        ("line coverage", os.path.join(args.build, "coverage", "summary.txt"), r"^COVERAGE (PASS|FAIL)(.*)$"),
        ("netlist smoke test", os.path.join(args.build, "netlist", "report.txt"), r"^NETLIST SMOKE (PASS|FAIL)(.*)$"),
    ]
    for name, path, pattern in parts:
        result, text = verdict(path, pattern)
        print("%-20s %s" % (name, text))
        if result is not True:
            failures.append("%s: %s" % (name, text))

    print()
    for failure in failures:
        print("release: " + failure)
    print("RELEASE PASS" if not failures else "RELEASE FAIL")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
