#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, from its timing reports."""

import argparse
import re
import sys
from pathlib import Path

PATH_LINE = re.compile(r"^\s*(?:\d+\s+)?(?:[-\d.]+\s+){1,4}([-\d.]+)\s+[\^v]\s+(\S+)")
EDGE_LINE = re.compile(r"^\s*([-\d.]+)\s+([-\d.]+)\s+clock (\S+) \((rise|fall) edge\)")
SLACK_LINE = re.compile(r"^\s*([-\d.]+)\s+slack \((MET|VIOLATED)\)")


def clock_arrival(section, instance):
    """Clock latency at the instance's clock pin: its time less the clock edge's."""
    edge = None
    for line in section:
        found = EDGE_LINE.match(line)
        if found and edge is None:
            edge = float(found.group(2))
            continue
        found = PATH_LINE.match(line)
        if found and edge is not None and found.group(2).startswith(instance + "/"):
            return float(found.group(1)) - edge
    return None


def paths(report):
    text = report.read_text()
    blocks = re.split(r"\n(?=Startpoint: )", text)
    found = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        lines = block.splitlines()
        start = lines[0].split()[1]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        slack = next((SLACK_LINE.match(line) for line in lines if SLACK_LINE.match(line)), None)
        split = next((index for index, line in enumerate(lines) if line.strip().endswith("data arrival time")), None)
        if end is None or slack is None or split is None:
            sys.exit(f"worst_paths: unreadable path in {report}: {lines[0]}")
        found.append({
            "slack": float(slack.group(1)),
            "start": start,
            "end": end,
            "launch": clock_arrival(lines[:split], start),
            "capture": clock_arrival(lines[split:], end),
        })
    return found


def arrival(value):
    return "port" if value is None else f"{value:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("timing", help="the timing folder of a sign-off run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    reports = sorted(Path(args.timing).glob("*/*/setup.rpt")) + sorted(Path(args.timing).glob("*/*/hold.rpt"))
    if not reports:
        sys.exit(f"worst_paths: no setup.rpt or hold.rpt under {args.timing}")
    for check in ("setup", "hold"):
        rows = []
        for report in Path(args.timing).glob(f"*/*/{check}.rpt"):
            mode, corner = report.parent.parent.name, report.parent.name
            for path in paths(report):
                rows.append((path["slack"], mode, corner, path))
        if not rows:
            sys.exit(f"worst_paths: no {check} paths under {args.timing}")
        rows.sort(key=lambda row: row[0])

        # one row for each path, with every mode that reports it at that corner and slack
        merged = {}
        for slack, mode, corner, path in rows:
            key = (path["start"], path["end"])
            if key not in merged:
                merged[key] = [slack, [mode], corner, path]
            elif merged[key][0] == slack and merged[key][2] == corner:
                merged[key][1].append(mode)
        rows = [(slack, ", ".join(sorted(modes)), corner, path) for slack, modes, corner, path in merged.values()]
        print(f"\n{check.capitalize()}, worst {args.count} paths (clock arrivals in ns after the edge)\n")
        header = ("Slack", "Mode", "Corner", "Startpoint", "Endpoint", "Launch clock", "Capture clock")
        table = [header] + [
            (f"{slack:.3f}", mode, corner, path["start"], path["end"], arrival(path["launch"]), arrival(path["capture"]))
            for slack, mode, corner, path in rows[: args.count]
        ]
        widths = [max(len(row[column]) for row in table) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        for index, row in enumerate(table):
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if index == 0:
                print(rule)
        print(rule)


if __name__ == "__main__":
    main()
