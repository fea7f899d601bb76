#!/usr/bin/env python3
# ============================================================================
# reset_split_views.py : own reset view for every deciding register
# ============================================================================

import argparse
import json
import re
import sys

ASYNC_TYPE = re.compile(r"^\$_(DFF|DFFE|DLATCH)_[NP][NP]([01])[NP]?_$")
OTHER_ASYNC = re.compile(r"^\$_(DFFSR|DFFSRE|DLATCHSR|ALDFF|ALDFFE|SR)_")
FLOP_TYPE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE)_")
LATCH_TYPE = re.compile(r"^\$_DLATCH_")
IGNORED = {"$scopeinfo"}


def fail(message):
    print(f"reset_split: FAIL, {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--header", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--clock", action="append", required=True)
parser.add_argument("--reset", action="append", required=True)
parser.add_argument("--probe", action="append", default=[])
args = parser.parse_args()

try:
    with open(args.netlist) as file:
        design = json.load(file)
except (OSError, ValueError) as error:
    fail(f"no netlist: {error}")

tops = [name for name, module in design["modules"].items()
        if int(module.get("attributes", {}).get("top", 0))]
if len(tops) != 1:
    fail(f"{len(tops)} top modules in {args.netlist}")
module = design["modules"][tops[0]]
cells = module["cells"]
ports = module["ports"]
netnames = module["netnames"]

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

driver = {}
port_of_bit = {}
for name, port in ports.items():
    for bit in port["bits"]:
        if isinstance(bit, int) and port["direction"] == "input":
            driver[bit] = ("port", name)
            port_of_bit[bit] = name

sequential = {}
combinational = {}
for name, cell in cells.items():
    kind = cell["type"]
    if kind in IGNORED:
        continue
    if OTHER_ASYNC.match(kind):
        fail(f"cell {name} of type {kind} has no model here")
    if FLOP_TYPE.match(kind) or LATCH_TYPE.match(kind):
        sequential[name] = cell
    elif kind.startswith("$_"):
        combinational[name] = cell
    else:
        fail(f"cell {name} of type {kind} is no generic gate")
    for pin, direction in cell["port_directions"].items():
        if direction == "output":
            for bit in cell["connections"][pin]:
                if isinstance(bit, int):
                    driver[bit] = ("cell", name)


def is_async(cell):
    return ASYNC_TYPE.match(cell["type"]) is not None


def clock_pin(cell):
    return "E" if LATCH_TYPE.match(cell["type"]) else "C"


def data_pins(cell):
    skip = {clock_pin(cell)}
    if is_async(cell):
        skip |= {"R", "S"}
    return [pin for pin, direction in cell["port_directions"].items()
            if direction == "input" and pin not in skip]


def register_name(cell_name):
    return cell_name.split("$")[0]


def group_name(cell_name):
    return re.sub(r"\[\d+\]$", "", register_name(cell_name))


def root_ports(bit):
    """Input ports that reach a bit through gates alone."""
    found = set()
    stack = [bit]
    seen = set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        source = driver.get(bit)
        if source is None:
            continue
        if source[0] == "port":
            found.add(source[1])
        elif source[1] in combinational:
            cell = combinational[source[1]]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][pin])
    return found


def one_port(bit, allowed, what):
    found = root_ports(bit) & set(allowed)
    if len(found) != 1:
        fail(f"{what} reaches {sorted(found) or 'no'} of the ports {allowed}")
    return found.pop()


# ----------------------------------------------------------------------------
# Asynchronous nets
# ----------------------------------------------------------------------------

# The outputs of the flip-flops with an asynchronous reset change at any
# moment of a clock cycle
async_nets = {}
for name, cell in sequential.items():
    if is_async(cell):
        value = int(ASYNC_TYPE.match(cell["type"]).group(2))
        bit = cell["connections"]["Q"][0]
        async_nets[bit] = {
            "name": register_name(name),
            "old": 1 - value,
            "reset": one_port(cell["connections"]["R"][0], args.reset, f"reset of {name}"),
            "clock": one_port(cell["connections"]["C"][0], args.clock, f"clock of {name}"),
        }
if not async_nets:
    fail("no flip-flop with an asynchronous reset in the netlist")

# ----------------------------------------------------------------------------
# Registers that decide from them
# ----------------------------------------------------------------------------

taint_memo = {}


def taint(bit):
    """Asynchronous nets that reach a bit through gates alone."""
    if not isinstance(bit, int):
        return frozenset()
    if bit in taint_memo:
        return taint_memo[bit]
    taint_memo[bit] = frozenset()
    source = driver.get(bit)
    result = frozenset()
    if bit in async_nets:
        result = frozenset([bit])
    elif source is not None and source[0] == "cell" and source[1] in combinational:
        cell = combinational[source[1]]
        for pin, direction in cell["port_directions"].items():
            if direction == "input":
                for other in cell["connections"][pin]:
                    result |= taint(other)
    taint_memo[bit] = result
    return result


sys.setrecursionlimit(100000)
deciders = {}
for name, cell in sorted(sequential.items()):
    if is_async(cell):
        continue
    reached = frozenset()
    for pin in data_pins(cell):
        for bit in cell["connections"][pin]:
            reached |= taint(bit)
    if reached:
        deciders[name] = reached

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

def register_inputs(cell):
    """Registers that reach a cell's data pins through gates alone."""
    found = set()
    stack = [bit for pin in data_pins(cell) for bit in cell["connections"][pin]]
    seen = set()
    while stack:
        bit = stack.pop()
        if not isinstance(bit, int) or bit in seen:
            continue
        seen.add(bit)
        source = driver.get(bit)
        if source is None or source[0] == "port":
            continue
        if source[1] in sequential:
            found.add(source[1])
        else:
            cell = combinational[source[1]]
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(cell["connections"][pin])
    return found


# Bits of one register vector share a view, unless the bits feed one another
# as the stages of a chain do, where each bit has its own
chained = set()
for name in deciders:
    if any(group_name(other) == group_name(name) for other in register_inputs(sequential[name])):
        chained.add(group_name(name))


def view_register(name):
    return register_name(name) if group_name(name) in chained else group_name(name)


views = []
view_index = {}
for name, reached in deciders.items():
    cell = sequential[name]
    clock = one_port(cell["connections"][clock_pin(cell)][0], args.clock, f"clock of {name}")
    for net in sorted(reached):
        key = (view_register(name), net)
        if key not in view_index:
            view_index[key] = len(views)
            views.append({"register": key[0], "net": net, "clock": clock,
                          "reset": async_nets[net]["reset"], "bits": 0})
        views[view_index[key]]["bits"] += 1

next_bit = 2 + max(bit for net in netnames.values() for bit in net["bits"] if isinstance(bit, int))


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


hold_bits = [new_bit() for _ in views]
ports["view_hold"] = {"direction": "input", "bits": hold_bits}
netnames["view_hold"] = {"hide_name": 0, "bits": hold_bits, "attributes": {}}
added = {}

for number, (name, reached) in enumerate(deciders.items()):
    cell = sequential[name]
    copy = {}

    # Copy of each asynchronous net, held at its old value on request
    for net in sorted(reached):
        view = view_index[(view_register(name), net)]
        bit = new_bit()
        gate = "$_OR_" if async_nets[net]["old"] == 1 else "$_ANDNOT_"
        added[f"view{number}.copy{net}"] = {
            "hide_name": 1, "type": gate, "parameters": {}, "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": [net], "B": [hold_bits[view]], "Y": [bit]},
        }
        copy[net] = bit

    # Own copy of every gate between those nets and the register
    def own(bit):
        if not isinstance(bit, int) or not taint(bit):
            return bit
        if bit in copy:
            return copy[bit]
        source = driver[bit]
        original = combinational[source[1]]
        duplicate = json.loads(json.dumps(original))
        duplicate["hide_name"] = 1
        for pin, direction in original["port_directions"].items():
            if direction == "output":
                duplicate["connections"][pin] = [new_bit() for _ in original["connections"][pin]]
                for old, fresh in zip(original["connections"][pin], duplicate["connections"][pin]):
                    copy[old] = fresh
        for pin, direction in original["port_directions"].items():
            if direction == "input":
                duplicate["connections"][pin] = [own(other) for other in original["connections"][pin]]
        added[f"view{number}.{source[1]}"] = duplicate
        return copy[bit]

    for pin in data_pins(cell):
        cell["connections"][pin] = [own(bit) for bit in cell["connections"][pin]]

cells.update(added)

# ----------------------------------------------------------------------------
# Probes for the bench
# ----------------------------------------------------------------------------

for probe in args.probe:
    if probe not in netnames:
        fail(f"no net {probe} to probe")
    ports["probe_" + re.sub(r"\W", "_", probe)] = {"direction": "output", "bits": netnames[probe]["bits"]}

with open(args.out, "w") as file:
    json.dump(design, file, indent=1)

# ----------------------------------------------------------------------------
# Bench header and report
# ----------------------------------------------------------------------------

if not views:
    fail("no register decides from an asynchronous net")
for reset in args.reset:
    if not any(view["reset"] == reset for view in views):
        fail(f"no register decides from a net of {reset}")


def mask(test):
    return "".join("1" if test(view) else "0" for view in reversed(views))


with open(args.header, "w") as file:
    file.write(f"localparam int VIEWS = {len(views)};\n")
    file.write(f"localparam logic [VIEWS-1:0] VIEW_SMP_CLOCK = {len(views)}'b"
               f"{mask(lambda view: view['clock'] == args.clock[0])};\n")
    file.write(f"localparam logic [VIEWS-1:0] VIEW_SMP_RESET = {len(views)}'b"
               f"{mask(lambda view: view['reset'] == args.reset[0])};\n\n")
    file.write("function automatic string view_label(input int view);\n")
    file.write("  case (view)\n")
    for number, view in enumerate(views):
        file.write(f"    {number:<3}: return \"{view['register']}\";\n")
    file.write("    default: return \"?\";\n  endcase\nendfunction\n")

with open(args.report, "w") as file:
    file.write(f"{'Asynchronous net':<40} {'Reset':<10} {'Clock':<8} Deciding registers\n")
    for net, info in sorted(async_nets.items(), key=lambda item: item[1]["name"]):
        registers = sorted({view["register"] for view in views if view["net"] == net})
        split = "  (split possible)" if len(registers) > 1 else ""
        file.write(f"{info['name']:<40} {info['reset']:<10} {info['clock']:<8} "
                   f"{len(registers)}{split}\n")
    file.write(f"\n{'View':<5} {'Register':<46} {'Bits':>4} {'Clock':<8} Net\n")
    for number, view in enumerate(views):
        file.write(f"{number:<5} {view['register']:<46} {view['bits']:>4} {view['clock']:<8} "
                   f"{async_nets[view['net']]['name']}\n")
