#!/usr/bin/env python3
"""Line coverage of the RTL from the Verilator runs of make coverage."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# An annotated source line starts with a mark and a count of six digits or more,
# the mark being ' ' (every point on the line reached), '%' (none) or '~' (some),
# or with eight blanks when no point covers it. Each point follows its line as
# '+' (reached) or '-' (not).
SOURCE = re.compile(r"^([ %~])(\d{6,}) (.*)$")
PLAIN = re.compile(r"^        (.*)$")
POINT = re.compile(r"^([+-])(\d{6,})  point: type=(\w+) comment=(\S*) hier=(\S+)$")
MODULE = re.compile(r"^\s*module\s+(\w+)")
ENDMODULE = re.compile(r"^\s*endmodule\b")
# the summary lines of the top-level and the sweep unit testbenches
DONE = re.compile(r"^(?:TB DONE errors (\d+)|SUMMARY errors=(\d+)$)", re.M)
VERDICT = re.compile(r"^CHECK (PASS|FAIL) (\d+) failures", re.M)


class CoverageError(Exception):
    pass


def runs_under(folders):
    runs = []
    for folder in folders:
        if not folder.is_dir():
            raise CoverageError(f"{folder}: no such run folder")
        runs += sorted(path for path in folder.iterdir() if path.is_dir())
    if not runs:
        raise CoverageError("no runs found")
    return runs


def run_verdict(run):
    """A run without its summary line or its coverage file ended badly."""
    log = run / "sim.log"
    if not log.is_file():
        raise CoverageError(f"{run.name}: no sim.log, the simulation did not finish")
    done = DONE.search(log.read_text(errors="replace"))
    if not done:
        raise CoverageError(f"{run.name}: sim.log has no summary line, the simulation crashed or was stopped")
    if not (run / "coverage.dat").is_file():
        raise CoverageError(f"{run.name}: coverage.dat is missing")
    if not read_points(run / "coverage.dat")[1]:
        raise CoverageError(f"{run.name}: coverage.dat holds no point")
    errors = int(done.group(1) or done.group(2))
    check = run / "check.log"
    if check.is_file():
        verdict = VERDICT.search(check.read_text(errors="replace"))
        if not verdict:
            raise CoverageError(f"{run.name}: check.log has no verdict")
        checked = f"model check {verdict.group(1)} ({verdict.group(2)} failures)"
        passed = errors == 0 and verdict.group(1) == "PASS"
    else:
        checked = "testbench checks only"
        passed = errors == 0
    return {"name": run.name, "errors": errors, "checked": checked, "passed": passed,
            "data": run / "coverage.dat"}


def tool(command):
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CoverageError(" ".join(command) + " failed:\n" + (result.stdout + result.stderr)[-2000:])
    return result.stdout


def read_points(path):
    """The header and the (fields, count) of every point of a coverage data file."""
    lines = path.read_text(errors="replace").split("\n")
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise CoverageError(f"{path}: not a coverage data file")
    points = []
    for number, line in enumerate(lines[1:], start=2):
        if not line:
            continue
        found = re.match(r"^C '(.*)' (\d+)$", line)
        if not found or "\x02" not in found.group(1):
            raise CoverageError(f"{path}:{number}: line not understood: {line[:120]!r}")
        fields = dict(item.split("\x02", 1) for item in found.group(1).split("\x01") if item)
        if not {"f", "l", "t", "page", "h"} <= fields.keys():
            raise CoverageError(f"{path}:{number}: point without file, line, type, page or hierarchy")
        points.append((fields, found.group(2)))
    return lines[0], points


def flatten(merged, flat):
    """One point per source position: instances, parameter sets and images are summed."""
    header, points = read_points(merged)
    output = [header]
    for fields, count in points:
        fields["page"] = fields["page"].split("/", 1)[0]
        fields["h"] = "*"
        key = "".join(f"\x01{name}\x02{value}" for name, value in fields.items())
        output.append(f"C '{key}' {count}")
    flat.write_text("\n".join(output) + "\n")


def annotate(data, folder):
    """Merge the runs' files and annotate every source, one count per point."""
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    merged = folder / "merged.dat"
    tool(["verilator_coverage", "--write", str(merged)] + [str(path) for path in data])
    flat = folder / "flat.dat"
    flatten(merged, flat)
    summed = folder / "summed.dat"
    tool(["verilator_coverage", "--write", str(summed), str(flat)])
    annotated = folder / "annotated"
    tool(["verilator_coverage", "--annotate", str(annotated), "--annotate-min", "1", "--annotate-points",
          "--annotate-all", str(summed)])
    return annotated


def parse_annotated(path):
    """Source lines of one annotated file: (text, points), points None where none covers it."""
    lines = path.read_text(errors="replace").split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or not lines[0].startswith("//      // verilator_coverage annotation"):
        raise CoverageError(f"{path}: not a verilator_coverage annotation")
    source = []
    marks = []
    for number, line in enumerate(lines[1:], start=2):
        point = POINT.match(line)
        if point:
            if not source or source[-1][1] is None:
                raise CoverageError(f"{path}:{number}: point without a counted line: {line!r}")
            source[-1][1].append((point.group(1) == "+", int(point.group(2)), point.group(3)))
            continue
        counted = SOURCE.match(line)
        if counted:
            source.append((counted.group(3), []))
            marks.append((number, counted.group(1), len(source) - 1))
            continue
        plain = PLAIN.match(line)
        if plain or line == "":
            source.append((plain.group(1) if plain else "", None))
            continue
        raise CoverageError(f"{path}:{number}: line not understood: {line!r}")

    # the mark and the points must agree
    for number, mark, index in marks:
        points = source[index][1]
        if not points:
            raise CoverageError(f"{path}:{number}: counted line without points")
        reached = sum(1 for hit, _, _ in points if hit)
        expected = " " if reached == len(points) else ("%" if reached == 0 else "~")
        if mark != expected:
            raise CoverageError(f"{path}:{number}: mark {mark!r} does not match its points")
    return source


def is_code(text):
    """A point's line range can take in comment and blank lines, which do not count."""
    text = re.sub(r"/\*.*?\*/", "", text)
    return text.split("//", 1)[0].strip() != ""


def initial_lines(source):
    """Indices of lines inside initial blocks, which every run executes at time zero."""
    inside = set()
    depth = 0
    for index, (text, _) in enumerate(source):
        code = re.sub(r"/\*.*?\*/", "", text).split("//", 1)[0]
        if depth == 0 and not re.match(r"^\s*initial\b", code):
            continue
        inside.add(index)
        depth += len(re.findall(r"\bbegin\b", code)) - len(re.findall(r"\bend\b", code))
        if depth < 0:
            raise CoverageError(f"line {index + 1}: unbalanced begin and end in an initial block")
    return inside


def modules_of(source, name):
    """Module name of each source line, by its module and endmodule lines."""
    owner = []
    current = None
    for text, _ in source:
        found = MODULE.match(text)
        if found:
            current = found.group(1)
        owner.append(current or name)
        if ENDMODULE.match(text):
            current = None
    return owner


def measure(annotated, rtl_files):
    """Per module: counted lines, reached lines and the unreached line numbers."""
    by_name = {path.name: path for path in rtl_files}
    modules = {}
    for path in sorted(annotated.iterdir()):
        if path.name not in by_name:
            continue
        relative = by_name[path.name].relative_to(ROOT)
        source = parse_annotated(path)
        original = by_name[path.name].read_text(errors="replace").split("\n")
        if [text for text, _ in source] != original:
            raise CoverageError(f"{path}: annotated text differs from {relative}")
        owner = modules_of(source, path.stem)
        skipped = initial_lines(source)
        for number, ((text, points), module) in enumerate(zip(source, owner), start=1):
            entry = modules.setdefault(module, {"file": str(relative), "lines": 0, "hit": 0, "missed": []})
            if points is None or not is_code(text) or number - 1 in skipped:
                continue
            entry["lines"] += 1
            if all(hit for hit, _, _ in points):
                entry["hit"] += 1
            else:
                entry["missed"].append((number, text.strip()))
    return modules


def rtl_modules(rtl_files):
    names = {}
    for path in rtl_files:
        for line in path.read_text(errors="replace").split("\n"):
            found = MODULE.match(line)
            if found:
                names[found.group(1)] = str(path.relative_to(ROOT))
    return names


def percent(hit, lines):
    return 100.0 * hit / lines if lines else 0.0


def total(modules, skip=()):
    lines = sum(entry["lines"] for name, entry in modules.items() if entry["file"] not in skip)
    hit = sum(entry["hit"] for name, entry in modules.items() if entry["file"] not in skip)
    return hit, lines


def figure_text(hit, lines):
    return f"{hit} of {lines} lines, {percent(hit, lines):.1f}%"


def write_report(out, modules, declared, runs, others, heading):
    hit, lines = total(modules)
    rows = []
    for module in sorted(declared):
        entry = modules.get(module)
        if entry is None or entry["lines"] == 0:
            rows.append(f"| {module} | {declared[module]} | 0 | 0 | no line points |")
        else:
            rows.append(f"| {module} | {entry['file']} | {entry['lines']} | {entry['hit']} | "
                        f"{percent(entry['hit'], entry['lines']):.1f}% |")
    text = [
        "# Line coverage",
        "",
        *heading,
        "",
        f"Overall: {figure_text(hit, lines)}.",
        "",
        *(f"- {name}: {value}." for name, value in others),
        "",
        "| Module | File | Lines | Hit | Percent |",
        "|---|---|---|---|---|",
        *rows,
        f"| all | | {lines} | {hit} | {percent(hit, lines):.1f}% |",
        "",
        "| Run | Checks | Result |",
        "|---|---|---|",
        *(f"| {run['name']} | {run['checked']} | {'pass' if run['passed'] else 'fail'} |" for run in runs),
        "",
    ]
    (out / "report.md").write_text("\n".join(text))

    missed = ["# Unreached lines", ""]
    for module in sorted(modules):
        entry = modules[module]
        if not entry["missed"]:
            continue
        missed += [f"## {module} ({entry['file']}, {len(entry['missed'])})", ""]
        missed += [f"    {number:5d}  {text}" for number, text in entry["missed"]]
        missed.append("")
    (out / "unreached.md").write_text("\n".join(missed))
    return percent(hit, lines)


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", type=Path, help="folders that hold one folder per run")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--target", type=float, default=None, help="fail below this overall percentage")
    args = parser.parse_args()

    try:
        if shutil.which("verilator_coverage") is None:
            raise CoverageError("verilator_coverage is not installed")
        runs = [run_verdict(run) for run in runs_under(args.runs)]
        for image in ("p2p", "hub"):
            if not any(run["name"].startswith(image + "_") for run in runs):
                raise CoverageError(f"no run of the {image} image")
        rtl_files = sorted(path for path in (ROOT / "rtl").rglob("*") if path.suffix in (".v", ".vh"))
        declared = rtl_modules(rtl_files)
        args.out.mkdir(parents=True, exist_ok=True)

        modules = measure(annotate([run["data"] for run in runs], args.out / "all"), rtl_files)
        if not modules:
            raise CoverageError("no RTL file in the annotated output")

        # the same runs seen other ways
        others = []
        generated = {str(path.relative_to(ROOT)) for path in rtl_files
                     if "Generated by" in path.read_text(errors="replace").split("\n", 1)[0]}
        others.append(("Without the generated tables (" + ", ".join(sorted(generated)) + ")",
                       figure_text(*total(modules, generated))))
        subsets = [("Top-level runs alone", "top_level",
                    [run for run in runs if run["name"].startswith(("p2p_", "hub_"))]),
                   ("Runs that passed every check alone", "passing", [run for run in runs if run["passed"]])]
        for name, folder, subset in subsets:
            if len(subset) == len(runs):
                value = "the same runs"
            elif not subset:
                value = "none"
            else:
                measured = measure(annotate([run["data"] for run in subset], args.out / folder), rtl_files)
                value = figure_text(*total(measured))
            others.append((name, value))

        # verilator_coverage annotates today's files, so an edit after the runs shifts lines
        oldest = min(run["data"].stat().st_mtime for run in runs)
        changed = [str(path.relative_to(ROOT)) for path in rtl_files if path.stat().st_mtime > oldest]
        commit = git("rev-parse", "--short", "HEAD") or "unknown"
        dirty = git("status", "--porcelain", "rtl")
        heading = [f"Tree: {commit}{' with local changes to rtl/' if dirty else ''}. "
                   f"Runs: {len(runs)}, {sum(run['passed'] for run in runs)} of them passing every check."]
        if changed:
            heading.append(f"RTL edited during or after the runs, so its lines may be off: {', '.join(changed)}.")
        figure = write_report(args.out, modules, declared, runs, others, heading)
    except CoverageError as error:
        print(f"COVERAGE FAIL {error}")
        return 1

    print((args.out / "report.md").read_text())
    if args.target is not None and figure < args.target:
        print(f"COVERAGE FAIL {figure:.1f}% is below {args.target:.0f}%")
        return 1
    print(f"COVERAGE PASS {figure:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
