import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
SIGNOFF_FIGURES = ("power_mw", "sequential_power_mw", "macro_power_mw", "clock_power_mw", "combinational_power_mw")
TOLERANCE_MW = 0.1
MACRO_PINS = ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN", "A_BIST_EN", "B_BIST_EN")
TOP_GROUPS = 40
TOP_LEVEL = "(top level)"
CATEGORIES = ("sequential", "combinational", "clock", "macro")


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


def read_liberty(path):
    token = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)
    tokens = [item for item in token.findall(read(path)) if not item.startswith("/*") and item != "\\\n"]
    cells = {}
    stack = []
    position = 0
    while position < len(tokens):
        item = tokens[position]
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if item == "}":
            if not stack:
                raise Rejected(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
        elif following == "(":
            try:
                close = tokens.index(")", position)
            except ValueError:
                raise Rejected(f"{path}: unclosed group {item}")
            argument = tokens[position + 2].strip('"') if close > position + 2 else ""
            position = close + 1
            if position < len(tokens) and tokens[position] == "{":
                stack.append((item, argument))
                position += 1
                if item == "cell" and len(stack) == 2:
                    cells[argument] = {"kind": None, "pins": {}}
                elif item in ("ff", "latch") and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["kind"] = cells[stack[1][1]]["kind"] or item
                elif item == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["pins"][argument] = {}
            elif position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == ":":
            value = tokens[position + 2].strip('"') if position + 2 < len(tokens) else ""
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            if len(stack) == 3 and stack[1][0] == "cell" and stack[2][0] == "pin":
                cells[stack[1][1]]["pins"][stack[2][1]][item] = value
            elif len(stack) == 2 and stack[1][0] == "cell" and item == "clock_gating_integrated_cell":
                cells[stack[1][1]]["kind"] = "clock gate"
        else:
            position += 1
    if stack:
        raise Rejected(f"{path}: unbalanced braces")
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
parser.add_argument("--netlist", help="default: FOLDER/layout/final.v")
parser.add_argument("--clock", default="core_clk")
parser.add_argument("--out", help="file for the tables; default: standard output")
args = parser.parse_args()

folder = Path(args.folder)
try:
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

    output = heading(f"Power breakdown of {top}", "=")
    output += paragraph(
        f"Read: {report_path}, {instances_path}, {activity_path}, {netlist_path}; cell kinds and pins from "
        f"{args.liberty}. Power is the sign-off's own per-instance figure; nothing was recomputed. "
        f"{args.clock} toggles {clock_rate[0]:.5g} times per second in the workload, {cycles / 1e6:.3f} million "
        f"cycles per second.")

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
    if macro_rows:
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
    else:
        output += paragraph("The netlist holds no macro.")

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
