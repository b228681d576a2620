#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import sys

VERDICTS = ("PASS", "OPEN", "PARTIAL", "FAIL", "ERROR")


def pending_keys(path):
    """The project's own rows of the pending list: keys without a colon."""
    keys = []
    if not os.path.exists(path):
        return keys
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#") and ":" not in words[0]:
                keys.append(words[0])
    return keys


def level_verdict(out, level):
    """The verdict of a level's run, from its report and the last line of its log, which must agree."""
    report = os.path.join(out, level, "report.json")
    log = os.path.join(out, f"{level}.log")
    if not os.path.exists(report) or not os.path.exists(log):
        return "FAIL", f"no run ({report} or {log} missing)"
    try:
        with open(report) as handle:
            verdict = json.load(handle).get("verdict")
    except (OSError, ValueError) as error:
        return "FAIL", f"unreadable {report}: {error}"
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    last = lines[-1] if lines else ""
    if verdict not in VERDICTS or not last.startswith(f"SIGNOFF {verdict}"):
        return "FAIL", f"report says {verdict}, log ends with '{last[:80]}'"
    return verdict, last


def check_results(log, expected):
    """The last CHECK line of each expected check in the log of 'make -k check-scripts'."""
    found = {}
    if os.path.exists(log):
        with open(log) as handle:
            for line in handle:
                match = re.match(r"CHECK (\S+) (PASS|FAIL)\b(.*)", line.strip())
                if match:
                    found[match.group(1)] = (match.group(2), match.group(3).strip())
    return {name: found.get(name, ("FAIL", f"no result line in {log}")) for name in expected}


def main():
    parser = argparse.ArgumentParser(description="Verdict of 'make signoff' over every level and the own checks.")
    parser.add_argument("--out", required=True, help="folder of the levels' signoff runs")
    parser.add_argument("--checks-log", required=True)
    parser.add_argument("--check", action="append", default=[], help="name of an own check that must report")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()
    pending = pending_keys(args.pending)
    failed = []
    opened = []

    for level in args.levels:
        verdict, detail = level_verdict(args.out, level)
        print(f"level {level}: {verdict} ({detail})")
        if verdict == "OPEN":
            opened.append(level)
        elif verdict != "PASS":
            failed.append(level)

    for name, (verdict, detail) in check_results(args.checks_log, args.check).items():
        listed = verdict == "FAIL" and any(fnmatch.fnmatchcase(name, key) for key in pending)
        state = "FAIL, pending" if listed else verdict
        print(f"check {name}: {state} {detail}")
        if listed:
            opened.append(name)
        elif verdict != "PASS":
            failed.append(name)

    if failed:
        print(f"SIGNOFF FAIL: {', '.join(failed)}")
        return 1
    if opened:
        print(f"SIGNOFF OPEN: not signed off, pending {', '.join(opened)}")
        return 0
    print("SIGNOFF PASS: every level and every own check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
