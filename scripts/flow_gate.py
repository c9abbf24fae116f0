#!/usr/bin/env python3
"""Hold a routed level to the landing rules: zero DRC markers, no unrouted net, no floating
supply pin, no illegal placement, and no negative slack, unless signoff/pending lists it."""
import argparse
import os
import sys


def read_pending(path):
    keys = set()
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def read_counts(path):
    counts = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            counts[fields[0]] = int(fields[1])
    return counts


def read_slack(path):
    slack = {}
    with open(path) as report:
        header = report.readline().split()
        if header[:4] != ["scene", "setup_ps", "tns_ps", "hold_ps"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for line in report:
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 4:
                raise ValueError(f"{path}: unparsed line: {line.rstrip()}")
            slack[fields[0]] = (float(fields[1]), float(fields[3]))
    if not slack:
        raise ValueError(f"{path}: no scenes")
    return slack


def count_markers(path):
    with open(path) as report:
        return sum(1 for line in report if line.startswith("violation type"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--folder", required=True, help="the level's final stage folder")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()
    level = arguments.level
    folder = arguments.folder

    pending = read_pending(arguments.pending) if os.path.exists(arguments.pending) else set()
    failed = False

    def judge(item, figure, bad):
        nonlocal failed
        key = f"flow-{level}-{item}"
        if not bad:
            verdict = "PASS"
        elif key in pending:
            verdict = "PENDING"
        else:
            verdict = "FAIL"
            failed = True
        print(f"{level} {item}: {figure} {verdict}")

    try:
        counts = read_counts(os.path.join(folder, "gate.rpt"))
        for item in ("illegal_placement", "unconnected_supply", "unrouted_nets"):
            if item not in counts:
                raise ValueError(f"gate.rpt has no {item}")
            judge(item, counts[item], counts[item] != 0)
        markers = count_markers(os.path.join(folder, "drc.rpt"))
        judge("router_drc", markers, markers != 0)
        for scene, (setup, hold) in sorted(read_slack(os.path.join(folder, "timing.rpt")).items()):
            judge(f"setup_{scene}", f"{setup:+.1f} ps", setup < 0)
            judge(f"hold_{scene}", f"{hold:+.1f} ps", hold < 0)
    except (OSError, ValueError) as error:
        print(f"{level} gate: {error} FAIL")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
