#!/usr/bin/env python3
"""Manifest of a level's hand-off folder: every file with what it is, its source, commit, run and checksum."""

import argparse
import csv
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, help="the level's hand-off folder")
    parser.add_argument("--records", required=True, help="folder of the records that each step writes")
    parser.add_argument("--files", nargs="+", required=True, help="every file that the folder must hold")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    folder = os.path.normpath(args.folder)
    output = os.path.normpath(args.output)
    expected = {os.path.relpath(path, folder) for path in args.files}
    found = set()
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            if os.path.normpath(path) != output:
                found.add(os.path.relpath(path, folder))

    faults = [f"missing: {name}" for name in sorted(expected - found)]
    faults += [f"not made by the hand-off: {name}" for name in sorted(found - expected)]
    rows = []
    for name in sorted(expected & found):
        record = os.path.join(args.records, name)
        try:
            with open(record) as text:
                fields = [field.strip() for field in text.read().rstrip("\n").split("\t")]
        except OSError:
            faults.append(f"no record of {name}")
            continue
        if len(fields) != 4 or not all(fields):
            faults.append(f"{record}: cannot read it")
            continue
        contents, source, commit, run = fields
        path = os.path.join(folder, name)
        rows.append([name, os.path.getsize(path), sha256(path), contents, source, commit, run])

    if faults:
        for fault in faults:
            print(f"manifest of {folder}: {fault}", file=sys.stderr)
        return 1
    with open(output, "w", newline="") as manifest:
        writer = csv.writer(manifest)
        writer.writerow(["file", "bytes", "sha256", "contents", "source", "commit", "run"])
        writer.writerows(rows)
    print(f"{output}: {len(rows)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
