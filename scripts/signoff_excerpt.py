"""Short excerpt of a sign-off run for runs/excerpts: the tool's own verdict
lines (every check's PASS, FAIL or OPEN line with its fail and note lines,
and the closing SIGNOFF line), then the worst item of each slack check at
each corner and mode, and the clocks check's items, from the run's
report.json.

usage: python3 scripts/signoff_excerpt.py SIGNOFF_LOG SIGNOFF_OUT "HEADER" > runs/excerpts/NAME.txt

SIGNOFF_LOG is the standard output of `signoff run`, SIGNOFF_OUT its --out
folder. HEADER is written first, as the excerpt's own account of the run.
Fails when the log has no SIGNOFF line, or report.json is missing or has no
slack or clocks check.
"""
import json
import os
import re
import sys


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: python3 scripts/signoff_excerpt.py SIGNOFF_LOG SIGNOFF_OUT HEADER")
    log_path, out, header = sys.argv[1:]
    if not os.path.isfile(log_path):
        raise SystemExit(f"signoff_excerpt: no log {log_path}")
    report_path = os.path.join(out, "report.json")
    if not os.path.isfile(report_path):
        raise SystemExit(f"signoff_excerpt: no report {report_path}")
    with open(log_path) as stream:
        lines = stream.read().splitlines()
    kept = []
    verdict = None
    for line in lines:
        if re.match(r"^(PASS|FAIL|OPEN|N/A) ", line) or re.match(r"^\s+(fail|note|open|pending)\b", line):
            kept.append(line)
        elif line.startswith("SIGNOFF "):
            verdict = line
    if verdict is None:
        raise SystemExit(f"signoff_excerpt: {log_path} has no SIGNOFF line")
    with open(report_path) as stream:
        report = json.load(stream)
    checks = report.get("checks", {})
    for name in ("slack", "clocks"):
        if name not in checks or not checks[name].get("items"):
            raise SystemExit(f"signoff_excerpt: {report_path} has no items for the check {name}")
    print(header)
    print("(written by python3 scripts/signoff_excerpt.py from the run's output and report.json)")
    print()
    for line in kept:
        print(line)
    print(verdict)
    for mode in ("func", "shift"):
        print()
        print(f"Slack items (report.json), worst of each check at each corner, {mode} mode:")
        for item in checks["slack"]["items"]:
            parts = item["name"].split("/")
            if len(parts) == 3 and parts[1] == mode:
                print(f"  {item['name']:<24} {item['status']:<5} {item['text']}")
    print()
    print("Clocks items (report.json):")
    for item in checks["clocks"]["items"]:
        print(f"  {item['name']:<32} {item['status']:<5} {item['text']}")


if __name__ == "__main__":
    main()
