#!/usr/bin/env python3
"""Release summary from the outputs of make release."""
import argparse
import os
import re
import subprocess
import sys

VARIANTS = ("p2p", "hub")
ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
KNOWN_FULLSIZE = os.path.join(ROOT, "tests", "known_fullsize_failures.txt")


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
    if os.path.exists(stem + ".timeout.txt"):
        row["problems"].append(read(stem + ".timeout.txt").strip())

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


class Unreadable(Exception):
    pass


def read_known(path):
    """Known full-size failures: {(image, check): reason}."""
    known = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = [field.strip() for field in line.split(" | ")]
            if len(fields) != 3 or not all(fields):
                raise Unreadable("%s:%d: expected images | check | reason" % (path, number))
            images, check, reason = fields
            for image in images.split():
                if image not in VARIANTS:
                    raise Unreadable("%s:%d: no image %s" % (path, number, image))
                if (image, check) in known:
                    raise Unreadable("%s:%d: %s is listed twice for %s" % (path, number, check, image))
                known[(image, check)] = reason
    return known


ROW = re.compile(r"^(?P<check>\S.*?) {2,}(?P<result>pass|FAIL) {2}(?P<detail>.*?) {2}\[specification: .*\]$")
SECTION = re.compile(r"^== (?P<name>.+?) \((?P<directory>.*)\), simulation .*$")
FULLSIZE_VERDICT = re.compile(r"^FULLSIZE (?P<result>PASS|FAIL) (?P<runs>\d+) runs, (?P<failures>\d+) failures$")


def read_fullsize(path):
    """{image: {"rows": {check: result}, "failing": {check: [FAIL message]}}} of the full-size report.

    A failing check is named by its row, or by the text of its FAIL line before the first colon.
    """
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle]
    images = {}
    image = None
    verdicts = []
    messages = 0
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#") or line.startswith("note: "):
            continue
        section, row, verdict_line = SECTION.match(line), ROW.match(line), FULLSIZE_VERDICT.match(line)
        if verdict_line:
            verdicts.append((number, verdict_line))
        elif section:
            name = {"point-to-point": "p2p"}.get(section.group("name"), section.group("name"))
            if name in images:
                raise Unreadable("line %d: a second run of %s" % (number, name))
            image = images[name] = {"rows": {}, "failing": {}}
        elif image is None and (row or line.startswith("FAIL")):
            raise Unreadable("line %d: result before the first run: %s" % (number, line))
        elif row:
            image["rows"][row.group("check")] = row.group("result")
            if row.group("result") == "FAIL":
                image["failing"].setdefault(row.group("check"), [])
        elif line.startswith("FAIL ") and line[5:].strip():
            message = line[5:].strip()
            rows = [check for check in image["rows"] if message.startswith(check + ": ")]
            check = max(rows, key=len) if rows else message.partition(": ")[0]
            image["failing"].setdefault(check, []).append(message)
            messages += 1
        elif re.search(r"\bFAIL\b", line):
            raise Unreadable("line %d: unparsed FAIL line: %s" % (number, line))

    # the verdict closes the report and agrees with what is above it
    if not verdicts:
        raise Unreadable("no FULLSIZE verdict line")
    number, last = verdicts[-1]
    if len(verdicts) > 1 or any(line.strip() for line in lines[number:]):
        raise Unreadable("line %d: the FULLSIZE verdict is not the last line" % number)
    if int(last.group("runs")) != len(images):
        raise Unreadable("the verdict counts %s runs, the report has %d" % (last.group("runs"), len(images)))
    if int(last.group("failures")) != messages:
        raise Unreadable("the verdict counts %s failures, the report has %d FAIL lines"
                         % (last.group("failures"), messages))
    if (last.group("result") == "PASS") != (messages == 0):
        raise Unreadable("FULLSIZE %s with %d FAIL lines" % (last.group("result"), messages))
    if any(not image["failing"][check] for image in images.values() for check in image["failing"]):
        raise Unreadable("a FAIL row without its FAIL line")
    return images


def fullsize_checks(path, known_path):
    """Failing full-size checks against the known list: table rows and release failures."""
    try:
        known = read_known(known_path)
    except (OSError, Unreadable) as error:
        return [], ["full-size runs: known failure list unreadable: %s" % error]
    if not os.path.exists(path):
        return [], ["full-size runs: missing"]
    try:
        images = read_fullsize(path)
    except (OSError, UnicodeDecodeError, Unreadable) as error:
        return [], ["full-size runs: unreadable report: %s" % error]

    table, failures = [], []
    for image in VARIANTS:
        if image not in images:
            failures.append("full-size runs: no run of %s" % image)
    for image in [name for name in VARIANTS if name in images] + sorted(set(images) - set(VARIANTS)):
        found = images[image]
        matched = set()
        for check, messages in found["failing"].items():
            detail = messages[0][len(check) + 2:] if messages[0].startswith(check + ": ") else ""

            # an entry by name covers every FAIL line of the check, one by whole line only that line
            if (image, check) in known:
                matched.add(check)
                table.append((image, check, detail, "yes", known[(image, check)]))
                continue
            unlisted = [message for message in messages if (image, message) not in known]
            matched.update(message for message in messages if (image, message) in known)
            if unlisted:
                table.append((image, check, detail, "**no**", ""))
                failures += ["full-size runs: %s: unlisted failing check: %s" % (image, message)
                             for message in unlisted]
            else:
                table.append((image, check, detail, "yes", known[(image, messages[0])]))
        for listed_image, entry in sorted(known):
            if listed_image != image or entry in matched:
                continue
            check = entry.partition(": ")[0] if entry not in found["rows"] else entry
            if found["rows"].get(check) == "pass":
                failures.append("full-size runs: %s: listed check passed, take it off the list: %s" % (image, entry))
            elif check in found["failing"]:
                failures.append("full-size runs: %s: listed check fails otherwise: %s" % (image, entry))
            else:
                failures.append("full-size runs: %s: listed check not in the report: %s" % (image, entry))
    return table, failures


def default_nused():
    """NUSED of the Makefile, as make itself resolves it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-C", ROOT, "print-NUSED"], capture_output=True,
                            text=True, timeout=60)
    value = result.stdout.strip()
    if result.returncode != 0 or not value.isdigit():
        raise SystemExit("release: no NUSED from the Makefile: %s" % (result.stderr.strip() or value or "empty"))
    return value


def packed_image(build, variant, nused):
    """Problems of one synthesized and packed image, empty when it is whole."""
    stem = os.path.join(build, "synth", "%s-%s" % (variant, nused))
    if not os.path.exists(stem + ".packed"):
        return ["not packed"]
    problems = []
    for suffix, bad in ((".log", r"Assertion|Abc_LitIsCompl"), (".pack.log", r"ERROR")):
        if not os.path.exists(stem + suffix):
            problems.append("no %s" % os.path.basename(stem + suffix))
        elif re.search(bad, read(stem + suffix)):
            problems.append("%s in %s" % (bad.split("|")[0], os.path.basename(stem + suffix)))
    if not os.path.exists(stem + ".stat") or not re.search(r"^\s*\d+\s+LUT4\s*$", read(stem + ".stat"), re.M):
        problems.append("no LUT4 count in the statistics")
    return problems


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
    parser.add_argument("--nused", help="NUSED of the routed images (default: the Makefile's)")
    parser.add_argument("--kept-nused", default="", help="other NUSED values that must synthesize and pack")
    parser.add_argument("--known-fullsize", default=KNOWN_FULLSIZE, help="known full-size failures")
    args = parser.parse_args()
    if args.nused is None:
        args.nused = default_nused()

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
    report = os.path.join(args.build, "fullsize", "report.txt")
    _, text = verdict(report, r"^FULLSIZE (PASS|FAIL)(.*)$")
    print("%-20s %s" % ("full-size runs", text))
    table, fullsize_failures = fullsize_checks(report, args.known_fullsize)
    failures += fullsize_failures
    if table:
        print()
        print("| Image | Failing full-size check | Detail | Listed | Reason |")
        print("|---|---|---|---|---|")
        for row in table:
            print("| %s | %s | %s | %s | %s |" % row)
        print()

    for nused in args.kept_nused.split():
        for variant in VARIANTS:
            problems = packed_image(args.build, variant, nused)
            print("%-20s %s" % ("%s %s packed" % (variant, nused), "; ".join(problems) or "pass"))
            failures += ["%s at %s: %s" % (variant, nused, problem) for problem in problems]

    parts = [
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
