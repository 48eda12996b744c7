#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys

RECORD = re.compile(r"^\\?([0-9a-f]{64}) [ *](.+)$")


def read_record(path):
    try:
        lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    except OSError as error:
        raise ValueError(f"{path}: {error.strerror}")
    if len(lines) != 1:
        raise ValueError(f"{path}: {len(lines)} lines, one hash and path expected")
    match = RECORD.match(lines[0])
    if not match:
        raise ValueError(f"{path}: not a sha256sum line: {lines[0][:100]}")
    return match.group(1), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="synthesized netlist of revision A")
    parser.add_argument("record_a", help="netlist.sha256 of revision A's floorplan")
    parser.add_argument("record_b", help="netlist.sha256 of revision B's floorplan")
    args = parser.parse_args()

    failures = []
    digest = None
    try:
        with open(args.netlist, "rb") as stream:
            digest = hashlib.file_digest(stream, "sha256").hexdigest()
        print(f"synthesized {digest}  {args.netlist}")
    except OSError as error:
        failures.append(f"{args.netlist}: {error.strerror}")

    records = {}
    for label, path in (("A", args.record_a), ("B", args.record_b)):
        try:
            records[label] = read_record(path)
            print(f"{label} floorplan {records[label][0]}  {records[label][1]}  ({path})")
        except ValueError as error:
            failures.append(str(error))

    if digest and "B" in records and records["B"][0] != digest:
        failures.append(f"B's floorplan read {records['B'][1]} ({records['B'][0][:16]}), "
                        f"not the synthesized netlist ({digest[:16]})")
    if "A" in records and "B" in records and records["A"][0] != records["B"][0]:
        failures.append(f"B's floorplan read {records['B'][0][:16]}, A's read {records['A'][0][:16]}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print("NETLIST SOURCE FAIL")
        sys.exit(1)
    print("NETLIST SOURCE PASS")


if __name__ == "__main__":
    main()
