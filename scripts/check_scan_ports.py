#!/usr/bin/env python3
import argparse
import json
import re
import sys

DELAY = re.compile(r"^set_(input|output)_delay\s+(.*)$")
CLOCK = re.compile(r"-clock\s+(?:\[get_clocks\s+\{?([^\]\}\s]+)\}?\]|\{?([^\s\}]+)\}?)")
PORT = re.compile(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]\s*$")
PORT_NAME = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def wanted_clocks(chains):
    wanted = {}
    for chain in chains["chains"]:
        groups = chain["groups"]
        if not groups or len(groups) != chain["length"]:
            sys.exit(f"scan ports: FAIL, chain {chain['chain']} has {len(groups)} groups for {chain['length']} flops")
        wanted[chain["scan_in"]] = (f"scan_clk{groups[0]}", "first")
        wanted[chain["scan_out"]] = (f"scan_clk{groups[-1]}", "last")
    return wanted


def budgets(path):
    """Clocks of the min and max budgets of every scan port in a written SDC."""
    found = {}
    with open(path) as sdc:
        text = sdc.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = DELAY.match(line.strip())
        if not match:
            continue
        clock = CLOCK.search(match.group(2))
        port = PORT.search(match.group(2))
        if not clock or not port:
            sys.exit(f"scan ports: FAIL, {path}: line not understood: {line.strip()}")
        names = (port.group(1) or port.group(2)).split()
        kinds = [kind for kind in ("-max", "-min") if kind in match.group(2).split()] or ["-max", "-min"]
        for name in names:
            if PORT_NAME.match(name):
                for kind in kinds:
                    found.setdefault(name, {}).setdefault(kind, set()).add(clock.group(1) or clock.group(2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    args = parser.parse_args()

    with open(args.chains) as handle:
        wanted = wanted_clocks(json.load(handle))
    failures = []
    for path in args.sdc:
        found = budgets(path)
        for port, (clock, end) in sorted(wanted.items(), key=lambda item: item[0]):
            for kind in ("-max", "-min"):
                clocks = found.get(port, {}).get(kind)
                if not clocks:
                    failures.append(f"{path}: {port} has no {kind} budget")
                elif clocks != {clock}:
                    failures.append(f"{path}: {port} {kind} against {', '.join(sorted(clocks))}, "
                                    f"its chain's {end} flop is in {clock}")
        extra = sorted(set(found) - set(wanted))
        failures += [f"{path}: {port} is not in the chain description" for port in extra]
    for failure in failures:
        print(f"scan ports: {failure}")
    if failures:
        print(f"scan ports: FAIL, {len(failures)} budgets differ from the chain description")
        return 1
    print(f"scan ports: PASS, {len(wanted)} scan ports in {len(args.sdc)} modes against the groups of their chains' first and last flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
