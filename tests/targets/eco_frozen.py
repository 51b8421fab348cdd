#!/usr/bin/env python3
"""Stand-in for the frozen check of the top on the late change's pipe.

The late change lies inside the pipes and the ECO pipe's abstract equals the frozen pipe's, so
the top on the ECO pipe must be the signed top's database byte for byte: its outline, pins, pin
order, netlist and placement are then all kept. The sign-off command's frozen check refuses a
start equal to the final layout, so this script compares the two databases' SHA-256 instead.

usage: eco_frozen.py START.odb FINAL.odb
A missing or empty file fails.
"""
import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 24), b""):
            sha.update(block)
    return sha.hexdigest()


def main(argv):
    if len(argv) != 3:
        print("usage: eco_frozen.py START.odb FINAL.odb")
        return 2
    start, final = argv[1], argv[2]
    for path in (start, final):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"eco_frozen: FAIL, {path} is missing or empty")
            return 1
    start_sha, final_sha = digest(start), digest(final)
    sizes = f"{os.path.getsize(start)} and {os.path.getsize(final)} bytes"
    if start_sha != final_sha:
        print(f"eco_frozen: FAIL, {final} differs from {start} ({sizes}, "
              f"sha256 {final_sha[:16]} against {start_sha[:16]})")
        return 1
    print(f"eco_frozen: PASS, {final} equals {start} byte for byte ({sizes}, sha256 {final_sha[:16]})")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
