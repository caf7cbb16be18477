#!/usr/bin/env python3
"""Print the three worst setup and hold paths of each mode and corner from a sign-off run's timing reports."""

import re
import sys
from pathlib import Path

COUNT = 3


def paths(report):
    found = []
    start = end = group = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            start = line.split(":", 1)[1].strip()
        elif line.startswith("Endpoint:"):
            end = line.split(":", 1)[1].strip()
        elif line.startswith("Path Group:"):
            group = line.split(":", 1)[1].strip()
        else:
            match = re.match(r"^\s+(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                if None in (start, end, group):
                    raise SystemExit(f"{report}: slack line without its path header")
                found.append((float(match.group(1)), group, start, end))
                start = end = group = None
    if not found:
        raise SystemExit(f"{report}: no path found")
    return sorted(found)[:COUNT]


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: worst_paths.py SIGNOFF_RUN_FOLDER")
    timing = Path(sys.argv[1]) / "timing"
    reports = 0
    for mode in ("func", "shift"):
        for corner in ("slow", "fast"):
            folders = sorted(timing.glob(f"{mode}/{corner}_*"))
            if len(folders) != 1:
                raise SystemExit(f"{timing}/{mode}/{corner}_*: expected one corner folder")
            for check in ("setup", "hold"):
                report = folders[0] / f"{check}.rpt"
                if not report.is_file():
                    raise SystemExit(f"{report}: missing")
                print(f"{mode} {folders[0].name} {check}")
                for slack, group, start, end in paths(report):
                    print(f"  {slack:8.4f}  {group:16s} {start} -> {end}")
                reports += 1
    print(f"{reports} reports read")


if __name__ == "__main__":
    main()
