#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

STEP = re.compile(r"^\s*(?:\d+\s+[\d.]+\s+)?([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)(?:\s+\((\S+)\))?")
SLACK = re.compile(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def read_paths(path):
    text = Path(path).read_text()
    blocks = text.split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{path}: no path")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = lines[0].split()[0]
        end = next((line.split()[1] for line in lines if line.startswith("Endpoint: ")), None)
        group = next((line.split(":", 1)[1].strip() for line in lines if line.startswith("Path Group:")), "")
        slack = next((float(found.group(1)) for found in map(SLACK.match, lines) if found), None)
        if end is None or slack is None:
            raise ValueError(f"{path}: path from {start} has no endpoint or slack")

        # LAUNCH, DATA AND CAPTURE
        # Steps up to the startpoint's clock pin are the launch clock, those
        # after it up to the arrival time the data path, and the capture
        # clock runs from the second clock edge to the endpoint's clock pin.
        launch = capture = arrival = None
        data = []
        phase = "launch"
        for line in lines:
            if "data arrival time" in line and phase == "data":
                phase = "required"
                continue
            found = STEP.match(line)
            if not found:
                continue
            delay, time, pin, cell = float(found.group(2)), float(found.group(3)), found.group(4), found.group(5)
            if phase == "launch":
                if pin.startswith(start + "/") or pin == start:
                    launch = time
                    phase = "data"
                    if pin == start:
                        data.append((delay, pin, cell or "port"))
            elif phase == "data":
                data.append((delay, pin, cell or "port"))
                arrival = time
            elif phase == "required" and pin.startswith(end + "/"):
                capture = time
        if launch is None or arrival is None:
            raise ValueError(f"{path}: path from {start} to {end} has no launch or data steps")
        worst = max(data, key=lambda step: step[0])
        paths.append({"start": start, "end": end, "group": group, "slack": slack,
                      "launch": launch, "capture": capture, "data": arrival - launch,
                      "stages": len(data), "dominant": worst})
    return sorted(paths, key=lambda item: item["slack"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="setup.rpt or hold.rpt of sign-off's timing folder")
    parser.add_argument("--count", type=int, default=3)
    args = parser.parse_args()
    status = 0
    for report in args.reports:
        try:
            paths = read_paths(report)
        except (OSError, ValueError) as error:
            print(f"worst paths: {error}")
            status = 1
            continue
        print(report)
        for item in paths[:args.count]:
            delay, pin, cell = item["dominant"]
            capture = "-" if item["capture"] is None else f"{item['capture']:.3f}"
            print(f"  slack {item['slack']:+.3f}  {item['group']}")
            print(f"    from {item['start']}")
            print(f"    to   {item['end']}")
            print(f"    launch clock {item['launch']:.3f}, capture clock {capture}, data {item['data']:.3f} ns "
                  f"in {item['stages']} stages, largest {delay:.3f} at {pin} ({cell})")
    return status


if __name__ == "__main__":
    sys.exit(main())
