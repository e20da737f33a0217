#!/usr/bin/env python3
import re
import sys

# Flip-flops, latches and clock gates of the kit, and the macros.
HELD = re.compile(r"^(ASYNC_DFF|DFF|SDF|DHL|DLL|ICG)\w*_ASAP7_|^fakeram|^qt_slice$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|LOCKED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


def held_instances(def_file):
    held = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and HELD.match(match.group(2)):
                    name, master, status, x, y, orient = match.groups()
                    held[name] = (master, int(x), int(y), orient, status)
    return held


if len(sys.argv) != 3:
    sys.exit("usage: register_locations.py BASE.def REVISED.def")
base = held_instances(sys.argv[1])
revised = held_instances(sys.argv[2])
if not base:
    sys.exit(f"register locations: no register in {sys.argv[1]}")

faults = []
for name, (master, x, y, orient, status) in sorted(base.items()):
    if name not in revised:
        faults.append(f"{name} ({master}) is missing")
        continue
    other = revised[name]
    if (x, y, orient) != other[1:4]:
        faults.append(f"{name} ({master}) moved from ({x} {y}) {orient} to ({other[1]} {other[2]}) {other[3]}")
for name in sorted(set(revised) - set(base)):
    faults.append(f"{name} ({revised[name][0]}) is new")

for fault in faults:
    print(f"register locations: {fault}")
verdict = "FAIL" if faults else "PASS"
print(f"register locations: {verdict}, {len(base)} registers, clock gates and macros compared, {len(faults)} differ")
sys.exit(1 if faults else 0)
