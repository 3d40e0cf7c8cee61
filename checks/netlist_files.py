"""Readers of the flow's chain files and flat netlists, shared by the checks"""

import re

INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
FLOP_CELL = re.compile(r"(SDF|DFF|DHL|DLL|ASYNC)")


class ReadError(Exception):
    pass


def unescape(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def register_name(flop):
    # Synthesis names a register's flop after the bit and appends its cell type
    return re.sub(r"\$_[A-Z0-9_]+_$", "", flop)


def read_chain_file(path):
    """Chains of a chain file as {index: [flop names]}, pins and counts checked"""
    chains = {}
    declared = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            header = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
            flop = re.fullmatch(r"  (\S+)", line)
            if header:
                index, pin, out_pin, count = (int(group) for group in header.groups())
                if pin != index or out_pin != index:
                    raise ReadError(f"{path}:{number}: chain {index} uses pins {pin} and {out_pin}")
                current = index
                chains[index] = []
                declared[index] = count
            elif flop and current is not None:
                chains[current].append(unescape(flop.group(1)))
            else:
                raise ReadError(f"{path}:{number}: unreadable line: {line}")
    if not chains:
        raise ReadError(f"{path} holds no chain")
    for index, flops in chains.items():
        if not flops or len(flops) != declared[index]:
            raise ReadError(f"{path}: chain {index} lists {len(flops)} flops, its header {declared[index]}")
    return chains


def read_netlist(path):
    """Instances of a flat netlist as (cell, name, {pin: [nets]}), buses highest bit first"""
    return parse_netlist(path, strict=False)[0]


def read_netlist_strict(path):
    """Instances and port bits ({net: direction}) of a flat netlist, failing on any statement not understood"""
    return parse_netlist(path, strict=True)


def parse_netlist(path, strict):
    with open(path) as handle:
        text = handle.read()
    if "module " not in text or "endmodule" not in text:
        raise ReadError(f"{path} holds no module")
    if strict and (len(re.findall(r"^\s*module\s", text, re.M)) != 1 or text.count("endmodule") != 1):
        raise ReadError(f"{path} holds more than one module")
    body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
    instances = []
    ports = {}
    for statement in body.split(";"):
        declaration = DECLARATION.fullmatch(statement)
        if declaration:
            kind, high, low, names = declaration.groups()
            if kind == "wire":
                continue
            for name in (name.strip() for name in names.split(",")):
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            if strict and statement.strip():
                raise ReadError(f"{path}: statement not understood: {' '.join(statement.split())[:120]}")
            continue
        cell, name, ports_text = match.groups()
        if strict and CONNECTION.sub("", ports_text).replace(",", "").strip():
            raise ReadError(f"{path}: connections of {name} not understood: {' '.join(ports_text.split())[:120]}")
        pins = {}
        for pin, expression in CONNECTION.findall(ports_text):
            expression = expression.strip()
            if expression.startswith("{"):
                pins[pin] = [net.strip() for net in expression[1:-1].split(",")]
            else:
                pins[pin] = [expression] if expression else []
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        raise ReadError(f"{path} holds no instance")
    if strict and not ports:
        raise ReadError(f"{path} declares no port")
    return instances, ports
