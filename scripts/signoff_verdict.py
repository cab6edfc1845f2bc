#!/usr/bin/env python3
"""Accept a signoff run whose only misses are open items."""

import argparse
import json
import sys
from pathlib import Path

ACCEPTED = {"PASS", "OPEN", "PARTIAL"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path, help="report.json of the run")
    parser.add_argument("--status", type=int, required=True, help="exit status of signoff")
    parser.add_argument("--checks", required=True, help="checks the run must have judged, comma separated")
    arguments = parser.parse_args()

    problems = []
    if arguments.status != 0:
        problems.append(f"signoff exited with status {arguments.status}")
    try:
        report = json.loads(arguments.report.read_text())
        verdict = report["verdict"]
        results = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"signoff verdict: FAIL: cannot read {arguments.report}: {error}", file=sys.stderr)
        return 1

    if verdict not in ACCEPTED:
        problems.append(f"verdict {verdict}")

    # OPEN and PARTIAL hide which checks stood open, so each is read here
    for name in arguments.checks.split(","):
        result = results.get(name)
        if result is None:
            problems.append(f"{name} was not run")
            continue
        status = result.get("status")
        if status not in ("pass", "open", "n/a"):
            problems.append(f"{name} is {status}")
        for note in result.get("notes", []):
            print(f"note  {name}: {note}")
        for item in result.get("items", []):
            if item.get("status") == "pass":
                continue
            if "pending" in item:
                print(f"open  {name}:{item['name']}: {item['text']} [{item['pending']}]")
            else:
                print(f"{item['status']:<5} {name}:{item['name']}: {item['text']}")

    if problems:
        print(f"signoff verdict: FAIL: {'; '.join(problems)}", file=sys.stderr)
        return 1
    print(f"signoff verdict: {verdict} accepted, {', '.join(arguments.checks.split(','))} pass, stand open or have nothing to judge")
    return 0


if __name__ == "__main__":
    sys.exit(main())
