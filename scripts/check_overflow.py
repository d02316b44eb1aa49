#!/usr/bin/env python3
"""Fails when the trial global route overflows in the spine, a channel half or a feedthrough."""
import sys
from pathlib import Path

path = Path(sys.argv[1])
if not path.exists():
    sys.exit(f"{path} is missing")
lines = path.read_text().splitlines()
if not lines or lines[0].split()[:3] != ["area", "horizontal", "vertical"]:
    sys.exit(f"{path} has no overflow table")

failed = []
regions = 0
for line in lines[1:]:
    fields = line.split()
    if len(fields) < 5:
        sys.exit(f"{path}: unparsed line: {line}")
    name = " ".join(fields[:-4])
    horizontal, vertical = int(fields[-4]), int(fields[-3])
    regions += 1
    if horizontal or vertical:
        failed.append(f"{name}: {horizontal} horizontal, {vertical} vertical")
if regions != 11:
    sys.exit(f"{path}: {regions} regions, expected the spine and ten channel halves")
print(path.read_text(), end="")
if failed:
    sys.exit("global-route overflow in " + "; ".join(failed))
print("no overflow in any region")
