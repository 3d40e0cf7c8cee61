#!/usr/bin/env python3
"""Writes a run-time copy of a macro's Liberty without its power groups.

Sign-off adds each SRAM's power as a fixed figure, so the energy that the
kit's view charges on every clock edge would count twice.
"""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

pattern = re.compile(r'\b(internal_power|leakage_power)\s*\(')
output = []
position = 0
removed = 0
while True:
    match = pattern.search(text, position)
    if not match:
        output.append(text[position:])
        break
    output.append(text[position:match.start()])
    depth = 0
    index = text.index('{', match.end())
    while True:
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                break
        index += 1
    position = index + 1
    removed += 1

result = re.sub(r'\n\s*cell_leakage_power\s*:[^;]*;', '', ''.join(output))
if removed == 0:
    sys.exit(f'{source}: no power group found')
open(target, 'w').write(result)
print(f'{target}: {removed} power groups removed')
