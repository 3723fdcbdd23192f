#!/usr/bin/env python3
"""Fan-in cones of named registers in a flat netlist, written as a patch list for the router.

The cones end at registers, clock gates, macros and ports, whose names are the same in the routed
database; buffers are passed through, since the database has its own. Each line of the output is one
of:
    cell NAME MASTER              a new cell
    pin NAME PIN REF              a pin of a new cell and what it connects to
    drive REGISTER PIN REF        a register pin of the database that takes a new cone
    output REGISTER PIN REF       a register's output and its net in the patch
where REF is "new NET" for a net of the patch, "out INSTANCE PIN" or "port NAME" for an existing one,
or "like REGISTER..." for the net on the same pin of the first of those registers that the database has.
"""
import argparse
import re
import sys
from fnmatch import fnmatchcase


def liberty_cells(path):
    """Pin directions and whether a cell holds state, from a Liberty file."""
    cells = {}
    name = None
    pin = None
    for line in open(path):
        match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            name = match.group(1)
            cells[name] = {"pins": {}, "state": False}
            continue
        if name is None:
            continue
        match = re.match(r'\s*pin\s*\(\s*"?([\w]+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
        if match and pin:
            cells[name]["pins"][pin] = match.group(1)
            continue
        if re.match(r'\s*(ff|latch|statetable)\s*\(', line) or "clock_gating_integrated_cell" in line:
            cells[name]["state"] = True
    return cells


def read_netlist(path):
    """Instances with their pin connections, and the ports, from a flat structural netlist."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    if re.search(r"\bassign\b", text):
        sys.exit("ECO CONES FAIL: the netlist has assign statements, which this reader does not take")
    ports = set()
    for match in re.finditer(r"\b(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", text):
        width = match.group(2)
        for port in match.group(3).split(","):
            port = port.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{port}[{bit}]")
            else:
                ports.add(port)
    identifier = r"(\\\S+|[A-Za-z_][\w$]*)"
    instances = {}
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"\b(sg13g2_\w+|RM_\w+)\s+" + identifier + r"\s*\((.*?)\);", body, flags=re.S):
        master, name, pins = match.group(1), match.group(2), match.group(3)
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", pins):
            net = pin.group(2).strip()
            if not net:
                continue
            if re.match(r"\d+'", net):
                sys.exit(f"ECO CONES FAIL: constant {net} on {name}/{pin.group(1)}")
            connections[pin.group(1)] = net[1:] if net.startswith("\\") else net
        instances[name] = (master, connections)
    return ports, instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--registers", nargs="+", required=True, help="name patterns of the changed registers")
    parser.add_argument("--cone-pins", nargs="+", default=["D"],
                        help="register pins whose cones are copied; the other inputs join a sibling register's net")
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, connections) in instances.items():
        directions = cells.get(master, {}).get("pins", {})
        for pin, net in connections.items():
            if master.startswith("RM_"):
                if re.match(r"[AB]_DOUT", pin):
                    drivers[net] = (name, pin)
            elif directions.get(pin) == "output":
                drivers[net] = (name, pin)

    def is_state(name):
        master = instances[name][0]
        return master.startswith("RM_") or cells.get(master, {}).get("state", False)

    def is_buffer(name):
        return re.match(r"sg13g2_buf_\d+$", instances[name][0]) is not None

    registers = sorted(name for name in instances if is_state(name)
                       and any(fnmatchcase(name, pattern) for pattern in args.registers))
    if not registers:
        sys.exit("ECO CONES FAIL: no register matches " + " ".join(args.registers))

    copied = {}
    refs = {}

    def reference(net):
        """What a net of the new netlist is in the database, copying the gates that drive it."""
        if net in refs:
            return refs[net]
        seen = []
        while True:
            seen.append(net)
            if net in ports and net not in drivers:
                ref = f"port {net}"
                break
            if net not in drivers:
                sys.exit(f"ECO CONES FAIL: net {net} has no driver")
            name, pin = drivers[net]
            if is_state(name):
                ref = f"out {name} {pin}"
                break
            if is_buffer(name):
                net = instances[name][1]["A"]
                continue
            ref = f"new {net}"
            if name not in copied:
                copied[name] = None
                master, connections = instances[name]
                directions = cells[master]["pins"]
                copied[name] = {pin: (reference(pin_net) if directions.get(pin) == "input" else f"new {pin_net}")
                                for pin, pin_net in connections.items()}
            break
        for passed in seen:
            refs[passed] = ref
        return ref

    # registers by the net on each pin, for pins that join a register to its siblings
    sharing = {}
    for name, (master, connections) in instances.items():
        if is_state(name) and not master.startswith("RM_"):
            for pin, net in connections.items():
                sharing.setdefault((pin, net), []).append(name)

    lines = []
    for register in registers:
        master, connections = instances[register]
        for pin, net in sorted(connections.items()):
            if pin in args.cone_pins:
                lines.append(("drive", register, pin, reference(net)))
            elif cells[master]["pins"].get(pin) == "output":
                lines.append(("output", register, pin, f"new {net}"))
            elif net in ports and net not in drivers:
                lines.append(("drive", register, pin, f"port {net}"))
            else:
                module = register.split(".")[0]
                siblings = sorted((name for name in sharing[(pin, net)] if name not in registers),
                                  key=lambda name: (name.split(".")[0] != module, name))[:200]
                if not siblings:
                    sys.exit(f"ECO CONES FAIL: {register}/{pin} shares its net with no other register")
                lines.append(("drive", register, pin, "like " + " ".join(siblings)))

    with open(args.output, "w") as out:
        out.write(f"# written by scripts/eco1_cones.py from {args.netlist}\n")
        for register in registers:
            out.write(f"register {{{escaped(register)}}} {instances[register][0]}\n")
        for name in sorted(copied):
            out.write(f"cell {{{escaped(name)}}} {instances[name][0]}\n")
            for pin, ref in sorted(copied[name].items()):
                out.write(f"pin {{{escaped(name)}}} {pin} {ref_words(ref)}\n")
        for kind, register, pin, ref in lines:
            out.write(f"{kind} {{{escaped(register)}}} {pin} {ref_words(ref)}\n")
    print(f"cones: {len(registers)} registers, {len(copied)} gates copied")


def escaped(name):
    """A name as the database holds it, with the brackets of a flattened array escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def ref_words(ref):
    kind, rest = ref.split(" ", 1)
    return kind + " " + " ".join("{" + escaped(word) + "}" for word in rest.split(" "))


if __name__ == "__main__":
    main()
