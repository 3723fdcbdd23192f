import argparse
import itertools
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SIGNOFF_FIGURES = ("power_mw", "sequential_power_mw", "macro_power_mw", "clock_power_mw", "combinational_power_mw")
TOLERANCE_MW = 0.1
MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN", "A_BIST_EN", "B_BIST_EN")
TOP_GROUPS = 40
TOP_LEVEL = "(top level)"
CATEGORIES = ("sequential", "combinational", "clock", "macro")
ROLES = ("MEN", "WEN", "REN")
SHARE_TOLERANCE = 1e-5
ACCESSES = ((True, True, False), (True, False, True), (True, True, True))


class Rejected(Exception):
    pass


def read(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Rejected(f"cannot read {path}: {error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Rejected(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Rejected(f"{where}: '{text}' is not a finite number")
    return value


def read_report(path):
    try:
        report = json.loads(read(path))
    except ValueError as error:
        raise Rejected(f"{path}: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Rejected(f"{path} has no figures")
    values = {}
    for name in SIGNOFF_FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Rejected(f"{path} has no figure {name}")
        values[name] = float(value)
    return report.get("top", "?"), values


def read_instances(path):
    text = read(path)
    if not text.endswith("\n"):
        raise Rejected(f"{path}: the last line has no line end, the file is cut off")
    lines = text.split("\n")[:-1]
    if not lines:
        raise Rejected(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        raise Rejected(f"{path} has no column {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}
    instances = {}
    for number_of_line, line in enumerate(lines[1:], start=2):
        where = f"{path} line {number_of_line}"
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Rejected(f"{where}: {len(fields)} fields instead of {len(header)}")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell:
            raise Rejected(f"{where}: no instance or cell name")
        if name in instances:
            raise Rejected(f"{where}: instance {name} is listed twice")
        row = {"cell": cell}
        for column in COLUMNS[2:]:
            row[column] = number(fields[index[column]], f"{where}, {column}") * 1e3
        instances[name] = row
    if not instances:
        raise Rejected(f"{path} lists no instance")
    return instances


def parse_liberty(path):
    token = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
    tokens = [item for item in token.findall(read(path)) if not item.startswith("/*") and item != "\\\n"]
    root = {"type": None, "arguments": [], "attributes": {}, "complex": defaultdict(list), "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        item = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if item == "}":
            if len(stack) == 1:
                raise Rejected(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
        elif following == "(":
            try:
                close = tokens.index(")", position)
            except ValueError:
                raise Rejected(f"{path}: unclosed group {item}")

            # a bus pin name such as A_ADDR[8:0] comes apart at its colon
            arguments = [""]
            for part in tokens[position + 2:close]:
                if part == ",":
                    arguments.append("")
                else:
                    arguments[-1] += part.strip('"')
            if arguments == [""]:
                arguments = []
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"type": item, "arguments": arguments, "attributes": {}, "complex": defaultdict(list),
                         "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1]["complex"][item].append(arguments)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        elif following == ":":
            value = tokens[position + 2].strip('"') if position + 2 < len(tokens) else ""
            stack[-1]["attributes"][item] = value
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        else:
            position += 1
    if len(stack) > 1:
        raise Rejected(f"{path}: unbalanced braces")
    libraries = [group for group in root["groups"] if group["type"] == "library"]
    if len(libraries) != 1:
        raise Rejected(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def subgroups(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def read_liberty(path):
    cells = {}
    for group in subgroups(parse_liberty(path), "cell"):
        kinds = [child["type"] for child in group["groups"] if child["type"] in ("ff", "latch")]
        if "clock_gating_integrated_cell" in group["attributes"]:
            kinds.insert(0, "clock gate")
        pins = {pin["arguments"][0]: pin["attributes"] for pin in subgroups(group, "pin") if pin["arguments"]}
        cells[group["arguments"][0]] = {"kind": kinds[0] if kinds else None, "pins": pins}
    if not cells:
        raise Rejected(f"{path} holds no cell")
    return cells


def unit_value(text, units, where):
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*([a-zA-Z]+)", text or "")
    if not match or match.group(2).lower() not in units:
        raise Rejected(f"{where}: cannot read the unit '{text}'")
    return float(match.group(1)) * units[match.group(2).lower()]


def scalar_energy(power, kind, where):
    tables = subgroups(power, kind)
    if len(tables) != 1:
        raise Rejected(f"{where} has {len(tables)} {kind} tables instead of one")
    template = tables[0]["arguments"][0] if tables[0]["arguments"] else ""
    values = tables[0]["complex"].get("values")

    # an indexed table would need the clock's slew at the macro, which the activity does not give
    if template != "scalar" or "index_1" in tables[0]["complex"]:
        raise Rejected(f"{where}: {kind} uses the template '{template}', not a single scalar value")
    if not values or len(values) != 1 or len(values[0]) != 1:
        raise Rejected(f"{where}: {kind} does not hold exactly one value")
    return number(values[0][0], f"{where}, {kind}")


def read_sram_liberty(path):
    library = parse_liberty(path)
    load_unit = library["complex"].get("capacitive_load_unit")
    if not load_unit or len(load_unit[0]) != 2:
        raise Rejected(f"{path} has no capacitive_load_unit")
    farad = number(load_unit[0][0], f"{path}, capacitive_load_unit") * \
        unit_value(f"1 {load_unit[0][1]}", {"ff": 1e-15, "pf": 1e-12}, f"{path}, capacitive_load_unit")
    volt = unit_value(library["attributes"].get("voltage_unit"), {"mv": 1e-3, "v": 1.0}, f"{path}, voltage_unit")
    watt = unit_value(library["attributes"].get("leakage_power_unit"),
                      {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0}, f"{path}, leakage_power_unit")
    joule = farad * volt * volt

    cells = {}
    for group in subgroups(library, "cell"):
        cell = group["arguments"][0]
        leakage = group["attributes"].get("cell_leakage_power")
        if leakage is None:
            raise Rejected(f"{path}: {cell} has no cell_leakage_power")
        ports = {}
        for pin in subgroups(group, "pin"):
            if pin["attributes"].get("clock") != "true":
                continue
            clock = pin["arguments"][0]
            where = f"{path}: {cell} pin {clock}"
            states = {}
            roles = None
            for power in subgroups(pin, "internal_power"):
                when = power["attributes"].get("when")
                if when is None:
                    raise Rejected(f"{where} has an internal_power without a when condition")
                literals = {}
                for term in when.split("&"):
                    match = re.fullmatch(r"\s*(!?)\s*(\w+)\s*", term)
                    if not match or match.group(2) in literals:
                        raise Rejected(f"{where}: cannot read the condition '{when}'")
                    literals[match.group(2)] = not match.group(1)
                named = {}
                for name in literals:
                    role = next((role for role in ROLES if name.endswith(role)), None)
                    if role is None or role in named:
                        raise Rejected(f"{where}: the condition '{when}' is not one of select, write and read")
                    named[role] = name
                if len(named) != len(ROLES) or (roles is not None and named != roles):
                    raise Rejected(f"{where}: the condition '{when}' names other pins than the ones before it")
                roles = named
                state = tuple(literals[roles[role]] for role in ROLES)
                if state in states:
                    raise Rejected(f"{where}: two internal_power groups for '{when}'")
                states[state] = (scalar_energy(power, "rise_power", f"{where}, when '{when}'") +
                                 scalar_energy(power, "fall_power", f"{where}, when '{when}'")) * joule
            if roles is None:
                raise Rejected(f"{where} has no internal_power")
            for state in itertools.product((False, True), repeat=len(ROLES)):
                if state not in states:
                    text = " & ".join(("" if high else "!") + roles[role] for role, high in zip(ROLES, state))
                    raise Rejected(f"{where} has no internal_power for {text}")
            ports[clock] = {"pins": roles, "energy": states}
        if not ports:
            raise Rejected(f"{path}: {cell} has no clock pin with internal power")
        cells[cell] = {"ports": ports, "leakage_w": number(leakage, f"{path}: {cell}, cell_leakage_power") * watt,
                       "path": path}
    if not cells:
        raise Rejected(f"{path} holds no cell")
    return cells


def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", read(path), flags=re.S)
    token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*:\s*\d+\s*\]|[().,{};]|\S")
    tokens = [re.sub(r"\s+", "", item).lstrip("\\") if item.startswith("\\") else re.sub(r"\s+", "", item)
              for item in token.findall(text)]
    if tokens.count("module") != 1:
        raise Rejected(f"{path}: expected one flat module, found {tokens.count('module')}")
    position = tokens.index(";", tokens.index("module")) + 1
    instances = {}
    outputs = set()

    def expect(item):
        nonlocal position
        if position >= len(tokens) or tokens[position] != item:
            found = tokens[position] if position < len(tokens) else "the end"
            raise Rejected(f"{path}: expected '{item}' but found '{found}' after {len(instances)} instances")
        position += 1

    try:
        while position < len(tokens) and tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                declared = tokens[position + 1:end]
                if keyword == "output":
                    width = re.fullmatch(r"\[(\d+):(\d+)\]", declared[0]) if declared else None
                    names = [item for item in declared if item != "," and not item.startswith("[")]
                    for name in names:
                        if width:
                            low, high = sorted((int(width.group(1)), int(width.group(2))))
                            outputs.update(f"{name}[{bit}]" for bit in range(low, high + 1))
                        else:
                            outputs.add(name)
                position = end + 1
                continue
            if not re.fullmatch(r"[A-Za-z_]\w*", keyword) or keyword in ("assign", "module"):
                raise Rejected(f"{path}: cannot parse the statement at '{keyword}'")
            cell = keyword
            name = tokens[position + 1]
            position += 2
            expect("(")
            connections = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                nets = []
                while tokens[position] != ")":
                    item = tokens[position]
                    if item in ("(", ".", ";"):
                        raise Rejected(f"{path}: cannot parse the connection of {name}.{pin}")
                    if item not in ("{", "}", ",") and not re.fullmatch(r"\d+'\w+", item):
                        nets.append(item)
                    position += 1
                expect(")")
                connections[pin] = nets
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in instances:
                raise Rejected(f"{path}: instance {name} appears twice")
            instances[name] = (cell, connections)
    except (IndexError, ValueError):
        raise Rejected(f"{path} ends inside a statement, the file is cut off")
    if position >= len(tokens):
        raise Rejected(f"{path}: no endmodule, the file is cut off")
    return instances, outputs


def read_activity(path):
    line_pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    activity = {}
    for number_of_line, line in enumerate(read(path).split("\n"), start=1):
        if line.startswith("foreach "):
            break
        if not line:
            continue
        match = line_pattern.fullmatch(line)
        if not match:
            raise Rejected(f"{path} line {number_of_line}: cannot parse '{line[:80]}'")
        where = f"{path} line {number_of_line}"
        pin = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[pin] = (number(match.group(2), where), number(match.group(3), where))
    else:
        raise Rejected(f"{path}: no block that applies the activity, the file is cut off")
    if not activity:
        raise Rejected(f"{path} holds no activity")
    return activity


def state_shares(duties, nets, where):
    for role, duty in duties.items():
        if not 0 <= duty <= 1:
            raise Rejected(f"{where}: the duty {duty} of {role} lies outside 0 to 1")
    changing = defaultdict(list)
    for role in ROLES:
        if 0 < duties[role] < 1:
            changing[nets[role]].append(role)

    # pins on one net, or held, give the states exactly
    if len(changing) <= 1:
        roles = next(iter(changing.values()), [])
        duty = duties[roles[0]] if roles else 0.0
        if any(abs(duties[role] - duty) > SHARE_TOLERANCE for role in roles):
            raise Rejected(f"{where}: pins on one net have different duties")
        low = tuple(duties[role] == 1 for role in ROLES)
        high = tuple(duties[role] == 1 or role in roles for role in ROLES)
        shares = defaultdict(float)
        shares[low] += 1 - duty
        shares[high] += duty
        return dict(shares), "one net" if len(roles) > 1 else "held pins" if not roles else "one pin"

    # on separate nets the duties give the states only if the select is high exactly with an enable
    select, write, read = (duties[role] for role in ROLES)
    shares = {(False, False, False): 1 - select, (True, True, False): select - read,
              (True, False, True): select - write, (True, True, True): write + read - select}
    if min(shares.values()) < -SHARE_TOLERANCE:
        raise Rejected(f"{where}: duties of select {select}, write {write} and read {read} cannot hold a select "
                       f"that is high exactly when an enable is")
    return {state: max(share, 0.0) for state, share in shares.items()}, "MEN = WEN | REN"


def read_target_ns(path, clock):
    try:
        design = json.loads(read(path))
    except ValueError as error:
        raise Rejected(f"{path}: {error}")
    clocks = design.get("clocks") if isinstance(design, dict) else None
    entries = [entry for entry in clocks or [] if isinstance(entry, dict) and entry.get("port") == clock]
    if len(entries) != 1:
        raise Rejected(f"{path} has no single clock {clock}")
    target = entries[0].get("target_ns")
    if isinstance(target, bool) or not isinstance(target, (int, float)) or not math.isfinite(target) or target <= 0:
        raise Rejected(f"{path}: clock {clock} has no target_ns")
    return float(target)


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else TOP_LEVEL


def register_of(name):
    head, _, last = name.rpartition(".")
    last = re.sub(r"\$.*$", "", last)
    last = re.sub(r"\[\d+\]$", "", last)
    last = re.sub(r"_reg$", "", last)
    return f"{head}.{last}" if head else last


def table(header, rows, total=None, text_columns=1):
    cells = [list(header)] + [list(row) for row in rows] + ([list(total)] if total else [])
    widths = [max(len(str(row[column])) for row in cells) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    def line(row):
        texts = []
        for column, value in enumerate(row):
            text = str(value)
            texts.append(text.ljust(widths[column]) if column < text_columns else text.rjust(widths[column]))
        return "  ".join(texts).rstrip()

    lines = [border, line(header), border]
    lines += [line(row) for row in rows]
    if total:
        lines += [border.replace("=", "-"), line(total)]
    lines += [border, ""]
    return lines


def milliwatts(value):
    return f"{value:.3f}"


def percent(value):
    return f"{100 * value:.1f}"


def listed(names):
    return ", ".join(names[:-1]) + " and " + names[-1] if len(names) > 1 else "".join(names)


def heading(text, mark):
    return [text, mark * len(text), ""]


def paragraph(text):
    words = text.split()
    lines = [""]
    for word in words:
        if lines[-1] and len(lines[-1]) + 1 + len(word) > 88:
            lines.append("")
        lines[-1] = f"{lines[-1]} {word}" if lines[-1] else word
    return lines + [""]


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="sign-off folder of one partition, e.g. build/signoff/tdi_core")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for the kind and pins of each cell")
parser.add_argument("--sram-liberty", action="append", default=[],
                    help="SRAM Liberty, for each macro's energy per access and leakage; may be repeated")
parser.add_argument("--goals", help="sign-off configuration whose power_mw goal the table-based figure is set against")
parser.add_argument("--netlist", help="default: FOLDER/layout/final.v")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--design", help="design description whose target_ns of the clock gives the figures at the "
                                     "target period")
parser.add_argument("--out", help="file for the tables; default: standard output")
args = parser.parse_args()

folder = Path(args.folder)
try:
    target_ns = read_target_ns(args.design, args.clock) if args.design else None

    report_path = folder / "report.json"
    instances_path = folder / "power" / "instances.tsv"
    activity_path = folder / "activity" / "activity.tcl"
    netlist_path = Path(args.netlist) if args.netlist else folder / "layout" / "final.v"

    top, signoff = read_report(report_path)
    instances = read_instances(instances_path)
    listed_mw = sum(row["total_w"] for row in instances.values())
    if abs(listed_mw - signoff["power_mw"]) > TOLERANCE_MW:
        raise Rejected(f"{instances_path} adds up to {listed_mw:.3f} mW, report.json gives power_mw "
                       f"{signoff['power_mw']:.3f} mW")

    library = read_liberty(args.liberty)
    netlist, output_ports = read_netlist(netlist_path)
    activity = read_activity(activity_path)

    # kinds
    kinds = {}
    for name, row in instances.items():
        cell = library.get(row["cell"])
        if cell is None:
            kinds[name] = "macro"
        elif cell["kind"]:
            kinds[name] = cell["kind"]
        elif not any(pin.get("direction") == "output" for pin in cell["pins"].values()):
            kinds[name] = "physical"
        else:
            kinds[name] = "combinational"
        if kinds[name] != "physical" and name not in netlist:
            raise Rejected(f"{name} of {instances_path} is not in {netlist_path}")
        if name in netlist and netlist[name][0] != row["cell"]:
            raise Rejected(f"{name} is a {row['cell']} in {instances_path} but a {netlist[name][0]} in {netlist_path}")
    for name in netlist:
        if name not in instances:
            raise Rejected(f"{name} of {netlist_path} has no line in {instances_path}")

    # connectivity
    loads = defaultdict(list)
    outputs = {}
    for name, (cell, connections) in netlist.items():
        if kinds[name] == "physical":
            continue
        pins = library[cell]["pins"] if cell in library else None
        driven = []
        for pin, nets in connections.items():
            if pins is None:
                direction, clock = "input", pin.endswith("CLK")
            elif pin in pins:
                direction, clock = pins[pin].get("direction"), pins[pin].get("clock") == "true"
            else:
                raise Rejected(f"{netlist_path}: {name} connects pin {pin}, which {cell} does not have")
            for net in nets:
                if direction == "output":
                    driven.append(net)
                else:
                    loads[net].append((name, clock))
        has_input = pins is not None and any(pin.get("direction") == "input" for pin in pins.values())
        if kinds[name] == "combinational" and len(driven) == 1 and has_input:
            outputs[name] = driven[0]

    # a cell is part of the clock network when its output reaches only clock pins, directly or through
    # other such cells; clock gates stay sequential
    clock_cells = set()
    changed = True
    while changed:
        changed = False
        for name, net in outputs.items():
            if name in clock_cells or net in output_ports or not loads.get(net):
                continue
            if all(clock or load in clock_cells for load, clock in loads[net]):
                clock_cells.add(name)
                changed = True
    for name in clock_cells:
        kinds[name] = "clock"

    category_of = {"ff": "sequential", "latch": "sequential", "clock gate": "sequential", "physical": "combinational"}
    units = defaultdict(lambda: {"flops": 0, **{category: 0.0 for category in CATEGORIES}})
    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, row in instances.items():
        kind = kinds[name]
        unit = units[unit_of(name)]
        unit[category_of.get(kind, kind)] += row["total_w"]
        unit["flops"] += kind in ("ff", "latch")
        totals[kind] += row["total_w"]
        counts[kind] += 1
    breakdown_mw = sum(sum(unit[category] for category in CATEGORIES) for unit in units.values())
    if abs(breakdown_mw - signoff["power_mw"]) > TOLERANCE_MW:
        raise Rejected(f"the units add up to {breakdown_mw:.3f} mW, report.json gives power_mw {signoff['power_mw']:.3f} mW")

    clock_rate = activity.get(args.clock)
    if clock_rate is None or clock_rate[0] <= 0:
        raise Rejected(f"{activity_path} gives no toggle rate for the clock port {args.clock}")
    cycles = clock_rate[0] / 2

    # macros at the Liberty's energy per access
    sram_cells = {}
    for path in args.sram_liberty:
        for cell, data in read_sram_liberty(path).items():
            if cell in sram_cells:
                raise Rejected(f"{cell} is in both {sram_cells[cell]['path']} and {path}")
            sram_cells[cell] = data

    def activity_of(name, pin):
        value = activity.get(f"{name}.{pin}")
        if value is None:
            raise Rejected(f"{activity_path} gives no activity for {name}.{pin}")
        return value

    macros = sorted(name for name in instances if kinds[name] == "macro")
    if not macros:
        raise Rejected(f"{netlist_path} holds no macro, so there is no table-based figure")
    access_rows = []
    idle_ports = []
    macro_figures = {}
    for name in macros:
        cell = instances[name]["cell"]
        if cell not in sram_cells:
            raise Rejected(f"no SRAM Liberty given holds {cell}, the cell of {name}")
        connected = netlist[name][1]
        access_mw = 0.0
        for clock, port in sram_cells[cell]["ports"].items():
            where = f"{name}.{clock}"
            if len(connected.get(clock, [])) != 1:
                raise Rejected(f"{netlist_path}: {where} is not connected to one net")
            edges = activity_of(name, clock)[0] / 2
            if abs(edges - cycles) > 1e-3 * cycles:
                raise Rejected(f"{where} sees {edges:.5g} rising edges per second against {cycles:.5g} cycles of "
                               f"{args.clock}, so its duties do not count its accesses")
            duties = {}
            nets = {}
            for role, pin in port["pins"].items():
                if len(connected.get(pin, [])) != 1:
                    raise Rejected(f"{netlist_path}: {name}.{pin} is not connected to one net")
                nets[role] = connected[pin][0]
                duties[role] = activity_of(name, pin)[1]
            shares, source = state_shares(duties, nets, where)
            port_mw = sum(share * port["energy"][state] for state, share in shares.items()) * cycles * 1e3
            access_mw += port_mw
            rates = [shares.get(state, 0.0) * cycles for state in ACCESSES]
            if not port_mw and not any(rates):
                idle_ports.append(clock)
                continue
            access_rows.append([name, clock, source,
                                *(text for state, rate in zip(ACCESSES, rates)
                                  for text in (f"{rate / 1e6:.3f}", f"{port['energy'][state] * 1e12:.2f}")),
                                f"{port_mw:.3f}"])
        leakage_mw = sram_cells[cell]["leakage_w"] * 1e3
        macro_figures[name] = {"access": access_mw, "leakage": leakage_mw, "table": access_mw + leakage_mw}
    idle_energy = max(energy for cell in {instances[name]["cell"] for name in macros}
                      for port in sram_cells[cell]["ports"].values()
                      for state, energy in port["energy"].items() if state not in ACCESSES)
    signoff_macros_mw = sum(instances[name]["total_w"] for name in macros)
    table_macros_mw = sum(figure["table"] for figure in macro_figures.values())
    table_based_mw = signoff["power_mw"] - signoff_macros_mw + table_macros_mw

    # clock domains
    drivers = {}
    for name, (cell, connections) in netlist.items():
        if cell not in library:
            continue
        for pin, nets in connections.items():
            if library[cell]["pins"].get(pin, {}).get("direction") == "output":
                for net in nets:
                    drivers[net] = (name, pin)

    def clock_pins(name):
        cell = netlist[name][0]
        if cell not in library:
            return [pin for pin in netlist[name][1] if pin.endswith("CLK")]
        return [pin for pin, data in library[cell]["pins"].items() if data.get("clock") == "true"]

    def rate_of(name, pin):
        value = activity.get(f"{name}.{pin}")
        return value[0] if value else None

    roots = {}

    def clock_root(net):
        path = []
        while net not in roots:
            if net in path:
                raise Rejected(f"the clock of {path[0]} runs in a loop through {net}")
            path.append(net)
            source = drivers.get(net)
            if source is None:
                roots[net] = net
                break
            name, pin = source
            if kinds[name] in ("ff", "latch", "clock gate"):
                candidates = clock_pins(name)
            else:
                candidates = [pin for pin, data in library[netlist[name][0]]["pins"].items()
                              if data.get("direction") == "input"]

            # through a clock mux, the input that toggles nearest the output's rate is the one selected
            output_rate = rate_of(name, pin)
            choices = [(abs(rate_of(name, choice) - (output_rate or 0.0)), choice) for choice in candidates
                       if len(netlist[name][1].get(choice, [])) == 1 and rate_of(name, choice) is not None]
            if not choices:
                raise Rejected(f"the clock at {net} comes from {name}, which has no clock or input with activity")
            net = netlist[name][1][min(choices)[1]][0]
        for item in path:
            roots[item] = roots[net]
        return roots[net]

    domain_of = {}
    for name, kind in kinds.items():
        if kind not in ("ff", "latch", "clock gate", "macro"):
            continue
        pins = clock_pins(name)
        found = {clock_root(netlist[name][1][pin][0]) for pin in pins if len(netlist[name][1].get(pin, [])) == 1}
        if len(found) != 1:
            raise Rejected(f"{name} has {len(found)} clock roots ({', '.join(sorted(found)) or 'none'}) on its "
                           f"clock pins {', '.join(pins) or '(none)'}")
        domain_of[name] = found.pop()

    # a gate takes the domains of the registers, macros and ports that its output reaches
    reached = {}

    def reach(name):
        stack = [(name, False)]
        while stack:
            item, expanded = stack.pop()
            if item in reached:
                continue
            net = outputs.get(item)
            targets = loads.get(net, []) if net else []
            if not expanded:
                stack.append((item, True))
                stack.extend((load, False) for load, _ in targets
                             if load not in domain_of and load not in reached and load in outputs)
                continue
            found = {args.clock} if net in output_ports else set()
            for load, _ in targets:
                if load in domain_of:
                    found.add(domain_of[load])
                else:
                    found |= reached.get(load, set())
            reached[item] = found
        return reached[name]

    scaled = {}
    for name, kind in kinds.items():
        if name in domain_of:
            scaled[name] = domain_of[name] == args.clock
        elif kind == "physical":
            scaled[name] = False
        else:
            scaled[name] = args.clock in reach(name) if name in outputs else True

    def dynamic(name):
        return instances[name]["internal_w"] + instances[name]["switching_w"]

    other_domains = defaultdict(lambda: [0, 0.0])
    for name in instances:
        if not scaled[name] and kinds[name] != "physical":
            root = domain_of.get(name) or " and ".join(sorted(reached.get(name, set()))) or "no register"
            other_domains[root][0] += 1
            other_domains[root][1] += dynamic(name)

    workload_ns = 1e9 / cycles
    if target_ns is not None:
        ratio = workload_ns / target_ns
        others = [name for name in instances if name not in macros]
        scaled_mw = sum(dynamic(name) for name in others if scaled[name])
        fixed_mw = sum(dynamic(name) for name in others if not scaled[name])
        leakage_mw = sum(instances[name]["leakage_w"] for name in others)
        others_target_mw = scaled_mw * ratio + fixed_mw + leakage_mw
        signoff_target_mw = others_target_mw + sum(dynamic(name) * (ratio if scaled[name] else 1.0) +
                                                   instances[name]["leakage_w"] for name in macros)
        table_target_mw = others_target_mw + sum(macro_figures[name]["access"] * (ratio if scaled[name] else 1.0) +
                                                 macro_figures[name]["leakage"] for name in macros)

    goal_mw = None
    if args.goals:
        try:
            goals = tomllib.loads(read(args.goals)).get("goal", [])
        except tomllib.TOMLDecodeError as error:
            raise Rejected(f"{args.goals}: {error}")
        limits = [goal.get("max") for goal in goals if isinstance(goal, dict) and goal.get("figure") == "power_mw"]
        if len(limits) != 1 or isinstance(limits[0], bool) or not isinstance(limits[0], (int, float)):
            raise Rejected(f"{args.goals} has no single power_mw goal with a max")
        goal_mw = float(limits[0])

    output = heading(f"Power breakdown of {top}", "=")
    output += paragraph(
        f"Read: {report_path}, {instances_path}, {activity_path}, {netlist_path}; cell kinds and pins from "
        f"{args.liberty}. Power is the sign-off's own per-instance figure, except for the macros in the "
        f"table-based figure. "
        f"{args.clock} toggles {clock_rate[0]:.5g} times per second in the workload, {cycles / 1e6:.3f} million "
        f"cycles per second.")

    # both figures
    output += heading("Partition power, at the sign-off and at the SRAM tables", "-")
    output += table(["figure", "mW"], [
        ["sign-off figure, report.json power_mw", milliwatts(signoff["power_mw"])],
        [f"less the sign-off's macros ({len(macros)})", f"-{milliwatts(signoff_macros_mw)}"],
        ["plus the same macros at the Liberty's energy per access, with leakage", f"+{milliwatts(table_macros_mw)}"],
        ["table-based figure", milliwatts(table_based_mw)],
    ])
    output += paragraph(
        f"Both are estimates at the typical corner. The sign-off weights each state of a RAM port by the product "
        f"of its pins' duties, which counts a port whose select and enable share a net at its duty squared. The "
        f"table-based figure counts each macro's reads and writes instead at the energy that its SRAM Liberty "
        f"({', '.join(args.sram_liberty)}) gives for one access, with the cell's leakage, in place of the sign-off's "
        f"figure for that macro. Every other instance keeps the sign-off's figure. The macros are taken apart under "
        f"Macros at the Liberty's energy per access.")
    def against_goal(value_mw):
        if value_mw > goal_mw:
            return f"exceeds it by {value_mw - goal_mw:.3f} mW"
        return f"lies {goal_mw - value_mw:.3f} mW under it"

    if goal_mw is not None:
        verdict = against_goal(table_based_mw)
        output += paragraph(
            f"The goal in {args.goals} is power_mw at most {goal_mw} mW, and the sign-off judges it on its own "
            f"figure. The table-based figure, {table_based_mw:.3f} mW, {verdict}.")

    # at the target period
    if target_ns is not None:
        output += heading(f"Partition power with {args.clock} at {target_ns:g} ns", "-")
        output += table(["figure", f"at {workload_ns:.3f} ns mW", f"at {target_ns:g} ns mW"], [
            ["sign-off figure", milliwatts(signoff["power_mw"]), milliwatts(signoff_target_mw)],
            ["table-based figure", milliwatts(table_based_mw), milliwatts(table_target_mw)],
        ])
        fixed_text = "; ".join(f"{root} {count} cells, {power:.3f} mW" for root, (count, power) in
                               sorted(other_domains.items(), key=lambda item: -item[1][1]))
        output += paragraph(
            f"The workload ran {args.clock} at {workload_ns:.3f} ns. At {target_ns:g} ns the figures keep its "
            f"activity per cycle, so that the partition takes the same share of its cycles for each frame as in "
            f"the workload. The internal and switching power of every instance on {args.clock} is multiplied by "
            f"{ratio:.4f}, the ratio of the two periods, and so are the accesses of the macros in the table-based "
            f"figure. Leakage keeps its value, and so does the dynamic power of the instances on other clocks. A "
            f"register, clock gate or macro is on the clock that its clock pin is traced back to, through buffers, "
            f"clock gates, the clock pins of dividers and, at a clock mux, the input that toggles nearest the "
            f"output's rate. Every other cell is on the clocks of the registers, macros and output ports that its "
            f"output reaches, and scales if one of them is {args.clock}; an output port counts as {args.clock}. "
            f"Internal and switching power left as it is, by clock: {fixed_text or 'none'}. Where the "
            f"workload already ran at {target_ns:g} ns, the ratio is 1 and the figures are those of the workload "
            f"itself, with its own share of busy cycles.")
        if goal_mw is not None:
            verdict = against_goal(table_target_mw)
            output += paragraph(f"Against the goal of {goal_mw} mW, the table-based figure at {target_ns:g} ns, "
                                f"{table_target_mw:.3f} mW, {verdict}.")

    # by unit
    def unit_row(label, unit):
        total = sum(unit[category] for category in CATEGORIES)
        return [label, unit["flops"], *(milliwatts(unit[category]) for category in CATEGORIES),
                milliwatts(total), percent(total / breakdown_mw)]

    banks = sorted((label for label in units if re.fullmatch(r"g_bank\[\d+\]", label)),
                   key=lambda label: int(label[7:-1]))
    merged = {label: units[label] for label in units if label not in banks}
    if banks:
        merged[f"banks ({len(banks)})"] = {key: sum(units[label][key] for label in banks)
                                           for key in ("flops", *CATEGORIES)}
    order = sorted(merged, key=lambda label: -sum(merged[label][category] for category in CATEGORIES))
    header = ["unit", "flops", "sequential mW", "combinational mW", "clock mW", "macro mW", "total mW", "share %"]
    everything = {key: sum(unit[key] for unit in units.values()) for key in ("flops", *CATEGORIES)}

    output += heading("Power by unit", "-")
    output += table(header, [unit_row(label, merged[label]) for label in order], unit_row("total", everything))
    output += paragraph(
        f"The column total, {breakdown_mw:.3f} mW, is report.json's power_mw, {signoff['power_mw']:.3f} mW, "
        f"within {abs(breakdown_mw - signoff['power_mw']):.4f} mW (limit {TOLERANCE_MW} mW). "
        f"Flops count flip-flops and latches ({counts['ff']} and {counts['latch']}).")
    top_kinds = defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        if unit_of(name) == TOP_LEVEL and kinds[name] == "combinational":
            entry = top_kinds[re.sub(r"\d+", "N", name)]
            entry[0] += 1
            entry[1] += row["total_w"]
    largest = sorted(top_kinds.items(), key=lambda item: -item[1][1])[:4]
    if largest:
        output += paragraph(
            f"The top level's combinational power, {units[TOP_LEVEL]['combinational']:.3f} mW, by name pattern, "
            f"the largest: "
            + "; ".join(f"``{label}`` {count} cells, {power:.3f} mW" for label, (count, power) in largest)
            + ". Buffers that the flow inserts while it repairs timing and loads get such top-level names; "
            "they drive nets of the units but stay in the top-level row here.")
    if banks:
        output += heading("The banks one by one", "-")
        label = f"banks ({len(banks)})"
        output += table(header, [unit_row(bank, units[bank]) for bank in banks], unit_row(label, merged[label]))

    # against the sign-off's split
    gates_mw = totals["clock gate"]
    comparison = [
        ("sequential", everything["sequential"], signoff["sequential_power_mw"]),
        ("macro", everything["macro"], signoff["macro_power_mw"]),
        ("clock network", everything["clock"], signoff["clock_power_mw"]),
        ("combinational", everything["combinational"], signoff["combinational_power_mw"]),
    ]
    output += heading("This split beside the sign-off's", "-")
    output += table(["category", "here mW", "sign-off mW", "difference mW"],
                    [(label, milliwatts(here), milliwatts(theirs), f"{here - theirs:+.3f}")
                     for label, here, theirs in comparison],
                    ("total", milliwatts(breakdown_mw), milliwatts(signoff["power_mw"]),
                     f"{breakdown_mw - signoff['power_mw']:+.3f}"))
    tree_named = {name for name in kinds if re.match(r"clk(buf|load|inv)", name.rpartition(".")[2])}
    others = sorted(clock_cells - tree_named)
    clock_types = defaultdict(int)
    for name in clock_cells:
        clock_types[instances[name]["cell"]] += 1
    types_text = ", ".join(f"{count} {cell}" for cell, count in sorted(clock_types.items(), key=lambda item: -item[1]))
    others_text = ", ".join(f"``{name}``" for name in others) if len(others) <= 16 else f"{len(others)} cells"
    output += paragraph(
        f"Here, sequential is every cell with an ff, latch or clock_gating_integrated_cell group in the Liberty: "
        f"{counts['ff']} flip-flops, {counts['latch']} latches and {counts['clock gate']} clock gates. "
        f"Clock network is every other logic cell whose output reaches only clock pins of flops, latches, "
        f"clock gates and macros (a macro pin whose name ends in CLK), directly or through other such cells: "
        f"{counts['clock']} cells ({types_text}). Of these, {len(clock_cells & tree_named)} carry the tree "
        f"builder's names (clkbuf, clkload, clkinv) and the others are {others_text or 'none'}; "
        f"{len(tree_named - clock_cells)} cells with such a name also drive other pins and count as combinational. "
        f"Macro is every cell that the Liberty does not hold ({counts['macro']}). "
        f"Combinational is the rest, with the {counts['physical']} fill, decap, tap and antenna cells "
        f"(cells without an output in the Liberty, {totals['physical'] * 1e6:.3f} nW in all).")
    clock_left = everything["clock"] + gates_mw - signoff["clock_power_mw"]
    sequential_left = everything["sequential"] - gates_mw - signoff["sequential_power_mw"]
    output += paragraph(
        f"The sign-off counts a clock gate in its clock figure, since its output carries a clock, and here it "
        f"is sequential: {counts['clock gate']} clock gates, {gates_mw:.3f} mW. With that moved, clock network "
        f"differs from the sign-off's by {clock_left:+.3f} mW and sequential by {sequential_left:+.3f} mW; "
        f"macro and combinational differ by {everything['macro'] - signoff['macro_power_mw']:+.3f} and "
        f"{everything['combinational'] - signoff['combinational_power_mw']:+.3f} mW.")

    # by macro
    macro_rows = []
    macro_sum = defaultdict(float)
    for name in sorted(name for name in instances if kinds[name] == "macro"):
        row = instances[name]
        connected = netlist[name][1]
        duties = []
        for pin in MACRO_PINS:
            if not connected.get(pin):
                duties.append("-")
                continue
            pin_activity = activity.get(f"{name}.{pin}")
            if pin_activity is None:
                raise Rejected(f"{activity_path} gives no activity for {name}.{pin}")
            duties.append(percent(pin_activity[1]))
        short = re.sub(r"^RM_IHPSG13_|_bm_bist$", "", row["cell"])
        macro_rows.append([name, short, milliwatts(row["internal_w"]), milliwatts(row["switching_w"]),
                           milliwatts(row["total_w"]), *duties])
        for column in ("internal_w", "switching_w", "total_w"):
            macro_sum[column] += row[column]
    output += heading("Power by macro", "-")
    output += table(["macro", "cell", "internal mW", "switching mW", "total mW", *MACRO_PINS],
                    macro_rows,
                    ["total", "", milliwatts(macro_sum["internal_w"]), milliwatts(macro_sum["switching_w"]),
                     milliwatts(macro_sum["total_w"]), *([""] * len(MACRO_PINS))], text_columns=2)
    output += paragraph(
        "Cell names are shown without ``RM_IHPSG13_`` and ``_bm_bist``. Pin columns give each pin's duty in per cent: the share of the workload's time in which the "
        "simulator saw it high. The kit's RAM pins are active high, so MEN is the share in which a port is "
        "selected, WEN and REN the share in which it is set to write or read; for a pin that changes only "
        "at clock edges this is also the share of cycles. BIST_EN high hands the port to the BIST pins. "
        "A dash is a pin that the macro does not have or that is not connected.")

    # accesses by port and macro
    output += heading("Macros at the Liberty's energy per access", "-")
    output += table(["macro", "clock pin", "states from", "writes M/s", "pJ", "reads M/s", "pJ",
                     "read-writes M/s", "pJ", "mW"], access_rows, text_columns=3)
    output += paragraph(
        f"A port is the set of pins that a clock pin's internal_power conditions name: its select (MEN), write "
        f"enable (WEN) and read enable (REN). The Liberty gives one energy for each of the eight states of these "
        f"pins at a rising clock edge, and one at a falling edge; an access costs the sum of the two, taken from "
        f"the scalar rise_power and fall_power tables of that state. A table over index points is rejected. Accesses "
        f"per second are the share of cycles in the state times {cycles / 1e6:.3f} million cycles per second, "
        f"since each clock pin here sees one rising edge per cycle of {args.clock} and the pins change only at clock "
        f"edges. The share comes from the pins' duties. Where the port's changing pins sit on one net (one net) or "
        f"one pin changes and the others are held (one pin, held pins), the duties give it exactly. Where they "
        f"sit on separate nets (MEN = WEN | REN), the select is taken to be high exactly when a write or read "
        f"enable is, so that a read-write share is the sum of the enables' duties less the select's, and duties "
        f"that cannot hold this are rejected. States without an access, which cost at most "
        f"{idle_energy * 1e12:.2f} pJ, are counted in mW but not listed."
        + (f" The other {len(idle_ports)} ports, of the clock pins {listed(sorted(set(idle_ports)))}, spend "
           f"every cycle of the workload in a state without energy." if idle_ports else ""))
    figure_rows = []
    for name in macros:
        figure = macro_figures[name]
        figure_rows.append([name, milliwatts(figure["access"]), f"{figure['leakage'] * 1e3:.3f}",
                           milliwatts(figure["table"]), milliwatts(instances[name]["total_w"]),
                           f"{figure['table'] / instances[name]['total_w']:.2f}"])
    output += table(["macro", "accesses mW", "leakage uW", "table-based mW", "sign-off mW", "ratio"], figure_rows,
                    ["total", milliwatts(sum(figure["access"] for figure in macro_figures.values())),
                     f"{sum(figure['leakage'] for figure in macro_figures.values()) * 1e3:.3f}",
                     milliwatts(table_macros_mw), milliwatts(signoff_macros_mw),
                     f"{table_macros_mw / signoff_macros_mw:.2f}"])
    output += paragraph(
        f"Leakage is the cell's cell_leakage_power in the Liberty. The sign-off's macro figure also holds the "
        f"energy that the Liberty gives for toggles of the address, data, mask and enable pins, and the switching "
        f"of the nets that the macros drive ({sum(instances[name]['switching_w'] for name in macros) * 1e3:.3f} uW "
        f"in all). The table-based figure leaves both out and is low by them. The instance figures do not "
        f"separate the pins' share from that of the access states.")

    # register groups
    groups = {}
    for name in instances:
        if kinds[name] not in ("ff", "latch"):
            continue
        cell = library[instances[name]["cell"]]
        pin = "Q" if "Q" in cell["pins"] else next(pin for pin, data in cell["pins"].items()
                                                    if data.get("direction") == "output")
        if not netlist[name][1].get(pin):
            raise Rejected(f"{name} has no net on {pin}")
        pin_activity = activity.get(f"{name}.{pin}")
        if pin_activity is None:
            raise Rejected(f"{activity_path} gives no activity for {name}.{pin}")
        clock_pins = [pin for pin, data in cell["pins"].items() if data.get("clock") == "true"]
        clock_activity = activity.get(f"{name}.{clock_pins[0]}") if clock_pins else None
        group = groups.setdefault(register_of(name), {"unit": unit_of(name), "power": 0.0, "shares": [], "clocks": []})
        group["power"] += instances[name]["total_w"]
        group["shares"].append(pin_activity[0] / cycles)
        group["clocks"].append(clock_activity[0] / 2 / cycles if clock_activity else None)

    ranked = sorted(groups, key=lambda label: -groups[label]["power"])
    group_rows = []
    for label in ranked[:TOP_GROUPS]:
        group = groups[label]
        shares = group["shares"]
        clocks = [value for value in group["clocks"] if value is not None]
        group_rows.append([label, len(shares), milliwatts(group["power"]), percent(sum(shares) / len(shares)),
                           percent(max(shares)), percent(sum(clocks) / len(clocks)) if clocks else "-"])
    register_mw = sum(group["power"] for group in groups.values())
    shown_mw = sum(groups[label]["power"] for label in ranked[:TOP_GROUPS])
    output += heading(f"Register groups, the {min(TOP_GROUPS, len(ranked))} with the most power", "-")
    output += table(["register", "flops", "power mW", "mean bit %", "busiest bit %", "clock %"], group_rows)
    output += paragraph(
        f"{len(groups)} groups of {sum(len(group['shares']) for group in groups.values())} flops and latches, "
        f"{register_mw:.3f} mW; the {len(group_rows)} above hold {shown_mw:.3f} mW. A group is an instance name "
        f"without its bit index and synthesis suffix; power is that of its flops alone. Shares are toggles of "
        f"the Q pin per {args.clock} cycle ({cycles / 1e6:.3f} million per second) for every group, also "
        f"those on another or a gated clock; clock % is the mean rate of the group's own clock pin in "
        f"{args.clock} cycles.")
    output += paragraph(
        "A group takes a new value in at least the busiest bit's share of cycles. That is a lower bound: the "
        "per-bit rates do not tell whether bits change in the same cycles or in different ones, so the exact "
        "share lies between the busiest bit's share and the sum of all bits' shares, capped at 100%.")

    summary = defaultdict(lambda: {"flops": 0, "groups": 0, "power": 0.0, "busiest": 0.0, "mean": 0.0})
    for group in groups.values():
        entry = summary[group["unit"]]
        entry["flops"] += len(group["shares"])
        entry["groups"] += 1
        entry["power"] += group["power"]
        entry["busiest"] += max(group["shares"]) * len(group["shares"])
        entry["mean"] += sum(group["shares"])
    summary_rows = [[label, entry["groups"], entry["flops"], milliwatts(entry["power"]),
                     percent(entry["mean"] / entry["flops"]), percent(entry["busiest"] / entry["flops"])]
                    for label, entry in sorted(summary.items(), key=lambda item: -item[1]["power"])]
    flops = sum(entry["flops"] for entry in summary.values())
    output += heading("Register groups by unit", "-")
    output += table(["unit", "groups", "flops", "power mW", "mean bit %", "busiest bit %"], summary_rows,
                    ["total", len(groups), flops, milliwatts(register_mw),
                     percent(sum(entry["mean"] for entry in summary.values()) / flops),
                     percent(sum(entry["busiest"] for entry in summary.values()) / flops)])
    output += paragraph(
        "Mean bit % is the mean toggle share over the unit's flops. Busiest bit % is each group's busiest-bit "
        "share weighted by the group's flop count, a lower bound of the share of cycles in which the unit's "
        "registers take new values.")
except Rejected as error:
    print(f"POWER BREAKDOWN FAILED: {error}", file=sys.stderr)
    sys.exit(1)

text = "\n".join(output).rstrip() + "\n"
if args.out:
    Path(args.out).write_text(text)
else:
    sys.stdout.write(text)
