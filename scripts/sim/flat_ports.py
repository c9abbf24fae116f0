#!/usr/bin/env python3
"""Judge the port rows of flat timing against signoff/pending."""
import argparse
import os
import re
import sys


def read_pending(paths):
    keys = set()
    for path in paths:
        with open(path) as pending:
            for line in pending:
                line = line.strip()
                if line and not line.startswith("#"):
                    key = line.split()[0]
                    if ":" not in key:
                        keys.add(key)
    return keys


def read_ports(path):
    references = []
    rows = []
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "reference":
                references.append(line.rstrip())
            elif fields[0] == "port":
                continue
            elif len(fields) == 7:
                rows.append(fields)
            else:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
    if not references:
        raise ValueError(f"{path}: no budget reference")
    if not rows:
        raise ValueError(f"{path}: no ports")
    return references, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", action="append", default=[], help="open items, may be given more than once")
    parser.add_argument("reports", nargs="+", help="MODE.CORNER.ports.rpt from flat_timing.tcl")
    arguments = parser.parse_args()

    try:
        pending = read_pending(arguments.pending)
    except OSError as error:
        print(f"can't read the open items: {error}")
        return 1

    failed = False
    for path in arguments.reports:
        scene = re.fullmatch(r"(\w+)\.(\w+)\.ports\.rpt", os.path.basename(path))
        if not scene:
            print(f"{path}: not a MODE.CORNER.ports.rpt")
            return 1
        mode, corner = scene.groups()
        try:
            references, rows = read_ports(path)
        except (OSError, ValueError) as error:
            print(error)
            return 1
        for line in references:
            print(f"{mode} {corner} {line}")

        # worst bit of each bus and check
        # A port bounded by set_max_delay, such as an asynchronous reset, has no hold check.
        bounded = {row[0] for row in rows if row[2] == "setup" and row[4] == "bound"}
        worst = {}
        ends = {}
        unconnected = []
        for port, direction, check, slack, kind, misses, end in rows:
            if slack == "unconnected":
                unconnected.append(port)
                continue
            bus = re.sub(r"\[\d+\]$", "", port)
            if slack == "untimed":
                if check == "hold" and port in bounded:
                    continue
                value = float("-inf")
            else:
                value = float(slack)
            if misses.isdigit():
                ends[(bus, check)] = ends.get((bus, check), 0) + int(misses)
            if (bus, check) not in worst or value < worst[(bus, check)][0]:
                worst[(bus, check)] = (value, port, slack, end)

        counts = {"PASS": 0, "LISTED": 0, "FAIL": 0}
        for (bus, check), (value, port, slack, end) in sorted(worst.items()):
            if value >= 0:
                counts["PASS"] += 1
                continue
            key = f"flat-timing-port-{bus}-{check}_{mode}_{corner}"
            verdict = "LISTED" if key in pending else "FAIL"
            counts[verdict] += 1
            failed |= verdict == "FAIL"
            figure = "no timed path" if slack == "untimed" else f"{slack} ps at {end}, {ends.get((bus, check), 0)} ends miss"
            print(f"{mode} {corner} {check} {port}: {figure} {verdict} ({key})")
        setup = min((v[0] for (_, c), v in worst.items() if c == "setup"), default=float("nan"))
        hold = min((v[0] for (_, c), v in worst.items() if c == "hold"), default=float("nan"))
        print(f"{mode} {corner} ports: {len(worst)} bus checks, {counts['PASS']} met, {counts['LISTED']} listed, "
              f"{counts['FAIL']} failed; worst setup {setup:.1f} ps, hold {hold:.1f} ps"
              + (f"; unconnected, not timed: {len(unconnected)} bits" if unconnected else ""))

    print("ports PASS" if not failed else "ports FAIL")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
