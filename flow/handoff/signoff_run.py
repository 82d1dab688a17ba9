#!/usr/bin/env python3
"""Sign-off's run of a level, held to the layout and constraints that the hand-off takes."""

import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of sign-off's run")
    parser.add_argument("--inputs", nargs="+", required=True, help="files that the run must have read as they are now")
    parser.add_argument("--checks", nargs="+", required=True, help="checks that the run must have passed")
    args = parser.parse_args()

    with open(args.report) as report:
        run = json.load(report)
    faults = []
    read = run.get("inputs", {})
    for path in args.inputs:
        if path not in read:
            faults.append(f"{path} is not among the run's inputs")
        elif read[path] != sha256(path):
            faults.append(f"{path} has changed since the run")
    statuses = {name: check.get("status") for name, check in run.get("checks", {}).items()}
    for name in args.checks:
        if statuses.get(name) != "pass":
            faults.append(f"check {name}: {statuses.get(name, 'not run')}")

    print(f"sign-off {run.get('version')} of {run.get('name')}: {run.get('verdict')}, "
          f"{', '.join(f'{name} {statuses[name]}' for name in args.checks if name in statuses)}")
    for fault in faults:
        print(f"{args.report}: {fault}", file=sys.stderr)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
