import argparse
import re
import sys

CHAINS = 8
SPREAD = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("chain_list")
parser.add_argument("netlist")
parser.add_argument("table")
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL {text}")


def plain(name):
    return re.sub(r"\\(.)", r"\1", name.strip())


# chain list: "chain position flop clock_root" for a flop, "chain latch name" for a lockup latch
flops = {}
latches = {}
try:
    lines = open(args.chain_list).read().splitlines()
except OSError as error:
    print(f"SCAN TABLE FAILED: {error}")
    sys.exit(1)
for number, line in enumerate(lines, 1):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if len(fields) == 3 and fields[0].isdigit() and fields[1] == "latch":
        latches.setdefault(int(fields[0]), []).append(plain(fields[2]))
    elif len(fields) == 4 and fields[0].isdigit() and fields[1].isdigit():
        chain, position = int(fields[0]), int(fields[1])
        members = flops.setdefault(chain, [])
        if position != len(members) + 1:
            fail(f"{args.chain_list}:{number}: position {position} of chain {chain} follows {len(members)}")
        members.append(plain(fields[2]))
    else:
        fail(f"{args.chain_list}:{number}: unparsed line: {line.strip()}")

if sorted(flops) != list(range(CHAINS)):
    fail(f"chains {sorted(flops)} listed, not 0 to {CHAINS - 1}")
if set(latches) - set(flops):
    fail(f"lockup latches on chains {sorted(set(latches) - set(flops))}, which list no flop")

# scan flops and latches of the netlist
try:
    netlist = open(args.netlist).read()
except OSError as error:
    print(f"SCAN TABLE FAILED: {error}")
    sys.exit(1)
instances = re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\(", netlist, re.M)
scan_flops = {plain(name) for cell, name in instances if cell.startswith("sg13g2_sdf")}
plain_flops = [plain(name) for cell, name in instances if re.match(r"sg13g2_df", cell)]
netlist_latches = {plain(name) for cell, name in instances if re.match(r"sg13g2_dl", cell)}
if not scan_flops:
    fail(f"{args.netlist} holds no scan flop")
if plain_flops:
    fail(f"{len(plain_flops)} flops of the netlist are not scan flops, {plain_flops[0]} among them")

listed = [name for members in flops.values() for name in members]
if len(listed) != len(set(listed)):
    fail("a flop is listed twice")
missing = [name for name in listed if name not in scan_flops]
if missing:
    fail(f"{len(missing)} listed flops are not scan flops of the netlist, {missing[0]} among them")
if len(set(listed)) != len(scan_flops):
    fail(f"the chains hold {len(set(listed))} flops, the netlist {len(scan_flops)} scan flops")
missing = [name for names in latches.values() for name in names if name not in netlist_latches]
if missing:
    fail(f"{len(missing)} listed lockup latches are not latches of the netlist, {missing[0]} among them")

lengths = [len(members) for members in flops.values()]
if lengths and (max(lengths) - min(lengths)) > SPREAD * min(lengths):
    fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")

if failures:
    print(f"SCAN TABLE FAILED: {len(failures)}")
    sys.exit(1)

# chain i runs from pix_data[i] to out_data[i], and a lockup latch adds no shift cycle
with open(args.table, "w") as table:
    table.write(f"// written by scripts/scan_sim_table.py from {args.chain_list}\n")
    for chain in range(CHAINS):
        table.write(f"{chain:x} {chain:x} {len(flops[chain]):x}\n")
count = sum(len(names) for names in latches.values())
print(f"chain list: {CHAINS} chains of {' '.join(str(length) for length in lengths)} flops, {count} lockup latches")
