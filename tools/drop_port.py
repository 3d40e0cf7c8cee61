#!/usr/bin/env python3
"""Copy a netlist with one output port of its top module turned into a wire."""
import re
import sys

netlist_path, top, port, copy_path = sys.argv[1:5]

with open(netlist_path) as netlist:
    text = netlist.read()

module = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
if not module:
    sys.exit(f"{netlist_path}: module {top} not found")

ports = [name.strip() for name in module.group(1).split(",")]
if ports.count(port) != 1:
    sys.exit(f"{netlist_path}: port {port} of {top} not found once in its port list")
ports.remove(port)

end = text.find("endmodule", module.end())
body = text[module.end():end]
declaration = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;")
if len(declaration.findall(body)) != 1:
    sys.exit(f"{netlist_path}: output {port} of {top} not declared once")
body = declaration.sub(lambda match: "wire" + match.group(1).replace("wire", "", 1) + port + ";", body)

header = f"module {top} (" + ",\n    ".join(ports) + ");"
with open(copy_path, "w") as copy:
    copy.write(text[:module.start()] + header + body + text[end:])
