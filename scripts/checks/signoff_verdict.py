#!/usr/bin/env python3
"""Read the verdict of sign-off runs from their report.json files. Only SIGNOFF PASS signs a
configuration off; the command's exit status alone does not tell an OPEN run from a passed
one. A missing or unreadable report, or one without a verdict, fails."""
import json
import sys


def verdict(path):
    with open(path) as report:
        data = json.load(report)
    if not isinstance(data, dict) or "verdict" not in data:
        raise ValueError("no verdict")
    return data.get("name", path), str(data["verdict"])


def main(paths):
    if not paths:
        print("signoff verdict: no report given FAIL")
        return 1
    failed = False
    for path in paths:
        try:
            name, word = verdict(path)
        except (OSError, ValueError) as error:
            print(f"{path}: {error} FAIL")
            failed = True
            continue
        ok = word == "PASS"
        failed |= not ok
        print(f"{name}: SIGNOFF {word} {'PASS' if ok else 'FAIL'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
