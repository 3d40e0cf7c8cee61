#!/usr/bin/env python3
"""Fail on any fault, or any line not understood, in the log of tools/flow_checks.tcl."""
import re
import sys

log_path = sys.argv[1]

message = re.compile(r"^\[(INFO|WARNING|ERROR) ([A-Z]+)-(\d+)\] (.*)$")
stamp = re.compile(r"^(read \S+ )?generated-by: .*$")
setup_warning = re.compile(r"^Warning: There (is|are) (\d+) (.*)\.$")
listed_object = re.compile(r"^  \S+$")
macro_line = re.compile(r"^macro (\S+) (\S+) (R0|R90|R180|R270|MX|MY|MXR90|MYR90) (legal|illegal (\S+))$")
supply_count = re.compile(r"^supply (POWER|GROUND) unconnected_pins (\d+)$")
supply_error = re.compile(r"^supply (\S+) grid_error (.*)$")
grid_connected = re.compile(r"^\[INFO PSM-\d+\] .*connected")

faults = []
section = "read"
sections_seen = []
listing = False

with open(log_path) as log:
    for number, raw in enumerate(log, 1):
        line = raw.rstrip("\n")
        place = f"{log_path}:{number}"
        if not line.strip():
            continue
        if line.startswith("=== "):
            section = line[4:]
            sections_seen.append(section)
            listing = False
            continue
        if stamp.match(line):
            continue

        if section in ("read", "sdc", "placement"):
            found = message.match(line)
            macro = macro_line.match(line) if section == "placement" else None
            if found and found.group(1) == "INFO" and section != "placement":
                continue
            if found:
                what = {"read": "reading the layout", "sdc": "a constraint that matches nothing or fails",
                        "placement": "illegal placement"}[section]
                faults.append(f"{place}: {what}: {line}")
            elif macro:
                if macro.group(4) != "legal":
                    faults.append(f"{place}: illegal macro {macro.group(1)} ({macro.group(5)})")
            else:
                faults.append(f"{place}: line not understood: {line}")
        elif section == "setup":
            warning = setup_warning.match(line)
            if warning:
                faults.append(f"{place}: timing setup: {warning.group(2)} {warning.group(3)}")
                listing = True
            elif listing and listed_object.match(line):
                continue
            else:
                faults.append(f"{place}: line not understood: {line}")
        elif section == "supply":
            count = supply_count.match(line)
            error = supply_error.match(line)
            if count:
                if int(count.group(2)):
                    faults.append(f"{place}: {count.group(2)} unconnected {count.group(1).lower()} pins")
            elif error:
                faults.append(f"{place}: unconnected supply on {error.group(1)}: {error.group(2)}")
            elif grid_connected.match(line):
                continue
            elif (found := message.match(line)) and found.group(1) != "INFO":
                faults.append(f"{place}: supply grid: {line}")
            elif found:
                continue
            else:
                faults.append(f"{place}: line not understood: {line}")
        else:
            faults.append(f"{place}: line not understood: {line}")

if sections_seen != ["sdc", "setup", "placement", "supply", "end"]:
    faults.append(f"{log_path}: checks incomplete, sections seen: {' '.join(sections_seen) or 'none'}")

for fault in faults:
    print(fault)
print(f"flow checks: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
sys.exit(1 if faults else 0)
