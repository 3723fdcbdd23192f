import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("broken")
args = parser.parse_args()

text = open(args.netlist).read()
instance_re = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
pin_re = re.compile(r"\.(\w+)\s*\(([^()]*)\)")

# drivers of the nets: flop outputs, and buffers that the scan path may pass through
flops = {}
drivers = {}
for match in instance_re.finditer(text):
    cell, name = match.group(1), match.group(2).strip()
    pins = {pin: net.strip() for pin, net in pin_re.findall(match.group(3))}
    if cell.startswith("sg13g2_sdf"):
        flops[name] = (pins, match.start(3), match.end(3))
        drivers[pins.get("Q")] = ("flop", name)
    elif re.match(r"sg13g2_(buf|dlygate)", cell) and "X" in pins:
        drivers[pins["X"]] = ("buffer", pins.get("A"))


def flop_behind(net):
    while net in drivers:
        kind, source = drivers[net]
        if kind == "flop":
            return source
        net = source
    return None


# the first flop by name whose scan input comes from another flop skips that flop
for name in sorted(flops):
    pins, start, end = flops[name]
    previous = flop_behind(pins.get("SCD"))
    if previous is None or previous == name:
        continue
    bypass = flops[previous][0]["SCD"]
    body = re.sub(r"\.SCD\s*\([^()]*\)", lambda _: f".SCD({bypass} )", text[start:end], count=1)
    with open(args.broken, "w") as broken:
        broken.write(text[:start] + body + text[end:])
    print(f"broken chain: {name} takes its scan input from {bypass}, so {previous} is left out")
    sys.exit(0)

print(f"no flop of {args.netlist} takes its scan input from another flop")
sys.exit(1)
