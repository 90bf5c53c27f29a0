import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
parser.add_argument("--netlist", required=True, help="the final Verilog netlist of the same database")
parser.add_argument("--report", required=True, help="report.json of the same sign-off run")
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--top", type=int, default=20)
args = parser.parse_args()

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "clk0", "clk1"}
SCAN_PINS = {"SCD"}


def bare(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# netlist
cells = {}
drivers = {}
sinks = collections.defaultdict(list)
text = open(args.netlist).read()
body = text[text.index(";", text.index("module ")) + 1:]
for statement in body.split(";"):
    statement = statement.strip()
    if not statement.startswith("sky130"):
        continue
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
    if not match:
        fail(f"unparsed statement: {statement[:120]}")
    master, name = match.group(1), bare(match.group(2))
    cells[name] = master
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
        net = bare(net)
        pin = re.sub(r"\[\d+\]$", "", pin)
        if pin in OUTPUTS:
            drivers.setdefault(net, (name, pin))
            cells.setdefault(("out", name), []).append(net)
        else:
            sinks[net].append((name, pin))

outputs = {key[1]: value for key, value in cells.items() if isinstance(key, tuple)}
cells = {key: value for key, value in cells.items() if not isinstance(key, tuple)}


def kind(master):
    short = master.replace("sky130_fd_sc_hd__", "")
    if master.startswith("sky130_sram"):
        return "macro"
    if re.match(r"(tapvpwrvgnd|fill|decap|diode)", short):
        return "physical"
    if re.match(r"s?dlclkp", short):
        return "gate"
    if re.match(r"(s?e?df|dl[rx]|dlxt)", short):
        return "flop"
    if re.match(r"(dlygate|dlymetal|clkdlybuf)", short):
        return "delay"
    if re.match(r"(buf_|clkbuf_|bufbuf_|bufinv_)", short):
        return "buffer"
    if re.match(r"(inv_|clkinv_|clkinvlp_)", short):
        return "inverter"
    return "logic"


kinds = {name: kind(master) for name, master in cells.items()}

# clock network: backwards from every clock pin through buffers, inverters and clock gates
clock_cells = set()
clock_inputs = collections.defaultdict(list)
for net, loads in sinks.items():
    for name, pin in loads:
        clock_inputs[name].append(net)
stack = [net for net, loads in sinks.items() if any(pin in CLOCK_PINS for _, pin in loads)]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    driver = drivers.get(net)
    if not driver or kinds[driver[0]] not in ("buffer", "inverter", "gate", "delay"):
        continue
    clock_cells.add(driver[0])
    if kinds[driver[0]] == "gate":
        stack.extend(n for n in clock_inputs[driver[0]] if any(p == "CLK" and c == driver[0] for c, p in sinks[n]))
    else:
        stack.extend(clock_inputs[driver[0]])
clock_load_cells = {name for name in cells if name.startswith("clkload")}


def loads_through(name, limit=64):
    """the pins that a buffer or delay chain reaches, through further buffers and delay cells"""
    found = []
    frontier = list(outputs.get(name, []))
    while frontier and len(found) < 10000:
        net = frontier.pop()
        for load, pin in sinks.get(net, []):
            if kinds[load] in ("buffer", "delay") and load not in clock_cells:
                frontier.extend(outputs.get(load, []))
            else:
                found.append((load, pin))
    return found


def classify(name):
    kind_ = kinds[name]
    if kind_ == "macro":
        return "SRAM macros"
    if kind_ == "physical":
        return "taps, fill and diodes"
    if name in clock_cells or name in clock_load_cells or kind_ == "gate":
        return "clock tree buffers and clock gates"
    if kind_ == "flop":
        return "flops"
    if name.startswith("sram_"):
        return "SRAM pin buffers"
    if kind_ == "delay" or name.startswith("hold"):
        reached = loads_through(name)
        if reached and all(pin in SCAN_PINS for _, pin in reached):
            return "hold delay cells, scan branches"
        return "hold delay cells, functional paths"
    if kind_ == "buffer":
        reached = loads_through(name)
        if any(cells.get(load, "").startswith("sky130_sram") for load, _ in reached):
            return "SRAM pin buffers"
        return "repair buffers"
    return "logic"


# unit of a register or macro: its first level of hierarchy; other cells take the unit of the registers they feed
def unit_of_name(name):
    head = name.split(".")[0]
    if head.startswith("g_engine"):
        return "bin engines"
    return re.sub(r"\d+$", "*", head) if "." in name else None


unit = {}
for name, kind_ in kinds.items():
    if kind_ in ("flop", "macro"):
        unit[name] = unit_of_name(name) or "top"
    elif name in clock_cells or name in clock_load_cells:
        unit[name] = "clock trees"
    elif kind_ == "physical":
        unit[name] = "physical"

pending = [name for name in cells if name not in unit]
for sweep in range(200):
    left = []
    for name in pending:
        votes = collections.Counter()
        waiting = False
        for net in outputs.get(name, []):
            for load, _ in sinks.get(net, []):
                if load in unit:
                    votes[unit[load]] += 1
                else:
                    waiting = True
        if not outputs.get(name) or all(not sinks.get(net) for net in outputs.get(name, [])):
            unit[name] = "ports"
        elif votes and not waiting:
            unit[name] = votes.most_common(1)[0][0]
        elif votes and sweep > 150:
            unit[name] = votes.most_common(1)[0][0]
        else:
            left.append(name)
    if not left:
        break
    pending = left
for name in pending:
    unit.setdefault(name, "unresolved")

# power
report = json.load(open(args.report))
figures = report.get("figures", {})
for key in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"):
    if key not in figures:
        fail(f"report has no {key}")

by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
by_unit = collections.defaultdict(lambda: [0, 0.0])
instances = []
with open(args.instances) as table:
    header = table.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header {header}")
    for line in table:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            fail(f"unparsed line: {line[:120]}")
        name, master = fields[0], fields[1]
        internal, switching, leakage, total = (float(value) * 1e3 for value in fields[2:])
        if name not in cells and kind(master) != "physical":
            fail(f"{name} is not in the netlist")
        if name not in cells:
            group = "taps, fill and diodes"
            unit[name] = "physical"
        else:
            group = classify(name)
        row = by_class[group]
        row[0] += 1
        row[1] += internal
        row[2] += switching
        row[3] += total
        by_unit[unit[name]][0] += 1
        by_unit[unit[name]][1] += total
        instances.append((total, name, master, group, unit[name]))

listed = sum(row[3] for row in by_class.values())
stated = figures["power_mw"] - listed

with open(args.out, "w") as out:
    out.write(f"Power by class and by unit, {args.run}\n\n")
    out.write(f"sign-off power_mw {figures['power_mw']:.3f}: clock {figures['clock_power_mw']:.3f}, "
              f"sequential {figures['sequential_power_mw']:.3f}, combinational {figures['combinational_power_mw']:.3f}, "
              f"macro {figures['macro_power_mw']:.3f}\n")
    out.write(f"instances {listed:.3f} mW, SRAM stated power outside the instance table {stated:.3f} mW\n\n")
    out.write(f"{'class':40} {'cells':>7} {'internal':>9} {'switching':>9} {'total mW':>9}\n")
    for group, row in sorted(by_class.items(), key=lambda item: -item[1][3]):
        out.write(f"{group:40} {row[0]:7d} {row[1]:9.3f} {row[2]:9.3f} {row[3]:9.3f}\n")
    out.write(f"\n{'unit':40} {'cells':>7} {'total mW':>9}\n")
    for name, row in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        out.write(f"{name:40} {row[0]:7d} {row[1]:9.3f}\n")
    out.write(f"\n{args.top} largest instances\n")
    for total, name, master, group, unit_name in sorted(instances, reverse=True)[:args.top]:
        out.write(f"{total:8.4f}  {name:60} {master.replace('sky130_fd_sc_hd__', ''):36} {group}\n")
print(open(args.out).read())
