# ------------------------------------------------------------
# revd_rtl_compare.py : revision D against C, memory clock pins
# ------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

MEMORIES     = ["u_row0", "u_row1", "u_row2", "u_row3", "u_row4", "u_row5", "u_noise0", "u_noise1"]
CLOCK_PINS   = ["clk0", "clk1"]
CLOCK_POINTS = {f"{memory}.u_macro.{pin}" for memory in MEMORIES for pin in CLOCK_PINS}


# ------------------------------------------------------------
# Netlist copy with the memory clock pins open
# ------------------------------------------------------------

def cut(source, target):
    text = Path(source).read_text()
    opened = []
    for memory in MEMORIES:
        pattern = re.compile(r"((?<![\w.])\\?" + re.escape(memory) + r"\.u_macro\s*\()(.*?)(\);)", re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            sys.exit(f"cut: {source}: {len(matches)} instances of {memory}.u_macro")
        head, pins, tail = matches[0].groups()
        for pin in CLOCK_PINS:
            pins, count = re.subn(r"\." + pin + r"\(\s*([^()\s][^()]*?)\s*\)", "." + pin + "()", pins)
            if count != 1:
                sys.exit(f"cut: {source}: {memory}.u_macro.{pin} connected {count} times")
            opened.append(f"{memory}.u_macro.{pin}")
        text = text[: matches[0].start()] + head + pins + tail + text[matches[0].end():]
    Path(target).write_text(text)
    print(f"cut: {target}: {len(opened)} pins left open")


# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------

def load(folder, problems):
    folder = Path(folder)
    try:
        status = int((folder / "exit.txt").read_text().split()[0])
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError, IndexError) as error:
        problems.append(f"{folder}: no report ({error})")
        return None
    if report.get("exit_code") != status:
        problems.append(f"{folder}: the checker exited {status}, its report says {report.get('exit_code')}")
        return None
    return report


# None open, broken, one-sided or skipped
def point_counts(report, label, problems):
    for design in report["designs"]:
        points = design["compare_points"]
        flaws = {key: points[key] for key in ("one_sided", "agreed_open", "open", "broken", "cell_mismatch")
                 if points[key]}
        flaws.update({f"skipped {key}": value for key, value in points["skipped"].items() if value})
        if design["free_variables"]["one_sided"]:
            flaws["one-sided free variables"] = design["free_variables"]["one_sided"]
        if flaws:
            problems.append(f"{label}: {design['role']} compare points {flaws}")
    comparison = report["comparison"]
    if comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        problems.append(f"{label}: {comparison['compare_points_compared']} of "
                        f"{comparison['compare_points_comparable']} compare points compared")
    return comparison["compare_points_compared"], report["counted"]


def check(full_folder, cut_folder, limit):
    problems = []
    full = load(full_folder, problems)
    opened = load(cut_folder, problems)
    if full is None or opened is None:
        return problems, None

    # Whole design: the differing points
    full_points, full_counted = point_counts(full, "whole", problems)
    diagnosis = full.get("diagnosis") or {}
    partners = {entry["golden"]: entry["candidate"] for entry in diagnosis.get("failing", [])}
    failing = set(partners)
    if full["exit_code"] != 1 or full["verdict"] != "NOT-EQUIVALENT":
        problems.append(f"whole: verdict {full['verdict']} (exit {full['exit_code']}), "
                        "expected NOT-EQUIVALENT (exit 1)")
    if diagnosis.get("failing_found") != len(failing) or len(failing) >= limit:
        problems.append(f"whole: {diagnosis.get('failing_found')} points differ, {len(failing)} listed, "
                        f"limit {limit}")
    for point in sorted(failing - CLOCK_POINTS):
        problems.append(f"unexpected difference: {point} (candidate {partners[point]})")

    # The diagnosis stops on a clock after the first difference; what it
    # leaves open outside the clock pins is left to the second job
    undecided = sorted(entry["point"] for entry in diagnosis.get("open", []))
    if diagnosis.get("undecided", 0) != len(undecided):
        problems.append(f"whole: {diagnosis.get('undecided')} points undecided, {len(undecided)} listed")
    for point in sorted(CLOCK_POINTS - failing - set(undecided)):
        problems.append(f"memory clock pin not seen to differ: {point}")

    # Clock pins open: the rest proved
    cut_points, cut_counted = point_counts(opened, "rest", problems)
    if opened["exit_code"] != 0 or opened["verdict"] != "EQUIVALENT" or opened["end"] != "pass":
        problems.append(f"rest: verdict {opened['verdict']} (exit {opened['exit_code']}): {opened['why']}")
        for difference in opened["comparison"]["differences"]:
            problems.append(f"rest: differs at {difference['golden']}")
        for entry in (opened.get("diagnosis") or {}).get("failing", []):
            problems.append(f"rest: differs at {entry['golden']}")
    if opened["assumes"] != full["assumes"]:
        problems.append(f"rest: assumes {opened['assumes']}, the whole design {full['assumes']}")
    if full_points - cut_points != len(CLOCK_POINTS):
        problems.append(f"rest: {cut_points} compare points against {full_points}, "
                        f"expected {len(CLOCK_POINTS)} fewer")
    if full_counted["box_pins_compared"] - cut_counted["box_pins_compared"] != len(CLOCK_POINTS) \
            or full_counted["outputs_compared"] != cut_counted["outputs_compared"]:
        problems.append(f"rest: counted {cut_counted}, the whole design {full_counted}")

    proved = cut_points if opened["exit_code"] == 0 else 0
    counts = {
        "compare_points": full_points,
        "proved":         proved,
        "different":      len(failing),
        "unproved":       full_points - proved - len(failing & CLOCK_POINTS),
        "failing":        sorted(failing),
        "undecided":      undecided,
        "assumes":        full["assumes"],
    }
    return problems, counts


# ------------------------------------------------------------
# Command line
# ------------------------------------------------------------

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
cut_command = commands.add_parser("cut")
cut_command.add_argument("source")
cut_command.add_argument("target")
check_command = commands.add_parser("check")
check_command.add_argument("--whole", required=True, help="job folder of the whole design")
check_command.add_argument("--rest", required=True, help="job folder with the memory clock pins open")
check_command.add_argument("--limit", type=int, required=True, help="max_reported_differences of the jobs")
args = parser.parse_args()

if args.command == "cut":
    cut(args.source, args.target)
    sys.exit(0)

try:
    problems, counts = check(args.whole, args.rest, args.limit)
except (KeyError, TypeError) as error:
    problems, counts = [f"a report lacks the section {error}"], None
if counts:
    print(f"compare points  {counts['compare_points']}")
    print(f"proved equal    {counts['proved']}")
    print(f"different       {counts['different']}")
    print(f"unproved        {counts['unproved']}")
    for point in counts["failing"]:
        print(f"different: {point}")
    for point in counts["undecided"]:
        print(f"undecided in the whole design, left to the second job: {point}")
    for assumption in counts["assumes"]:
        print(f"assumed: {assumption}")
for problem in problems:
    print(f"FAIL {problem}")
if problems or not counts or counts["unproved"]:
    print("revision D's RTL is not proved equal to revision C's outside the memory clock pins")
    sys.exit(1)
print("revision D's RTL equals revision C's at every compare point but the 16 memory clock pins")
