#!/usr/bin/env python3
import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="run a check on a bad input and require it to fail for the named targets")
    parser.add_argument("--fail", action="append", default=[], metavar="TARGET", help="a target that must report FAIL")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("xsm_part ", "xsm_top ", "  "))]
    for line in lines:
        print(f"  | {line}")

    failed = [line for line in lines if line.endswith(" FAIL")]
    missing = [target for target in args.fail if not any(f" {target}: " in line for line in failed)]
    name = " ".join(command[-6:]) if len(command) > 6 else " ".join(command)
    if result.returncode == 0:
        print(f"selftest: exit 0 on a bad input ({name})")
        sys.exit(1)
    if missing:
        print(f"selftest: no FAIL for {', '.join(missing)}")
        sys.exit(1)
    print(f"selftest: failed as expected, exit {result.returncode}, on {len(args.fail)} planted faults")


if __name__ == "__main__":
    main()
