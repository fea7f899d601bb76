#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import os
import random
import re
import subprocess
import sys

EXTRA_BITS       = 64
SHIFT_PERIOD_NS  = 10.0

# scan_en must settle ten sample periods (10 x 0.941 ns) before the next
# rising edge, which the flow's ten-cycle multicycle on scan_en assumes
SCAN_EN_SETUP_NS = 9.41


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlists(paths):
    """Module names, ports of each module and every instantiated type."""
    modules = {}
    used = set()
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            for decl in re.finditer(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
                width = abs(int(decl.group(3)) - int(decl.group(4))) + 1 if decl.group(2) else 1
                for port in decl.group(5).split(","):
                    ports[port.strip()] = (decl.group(1), width)
            modules[name] = ports
            for inst in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M):
                if inst.group(1) not in ("input", "output", "inout", "wire", "assign", "module"):
                    used.add(inst.group(1))
    if not modules:
        raise CheckError("no module in " + " ".join(paths))
    return modules, used


# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------

def liberty_expression(text):
    """Liberty Boolean function as a Verilog expression."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^|&()']|\S", text)
    output = []
    previous = None
    for token in tokens:
        operand_start = re.match(r"[A-Za-z_01(!]", token)
        if previous is not None and operand_start and re.match(r"[\w)]", previous):
            output.append("&")
        if token == "!":
            output.append("~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token in ("0", "1"):
            output.append("1'b" + token)
        elif token == "'":
            raise CheckError("postfix inversion in Liberty function: " + text)
        elif re.match(r"[A-Za-z_(\)]", token):
            output.append(token)
        else:
            raise CheckError("unparsed Liberty function: " + text)
        previous = token
    return " ".join(output)


def liberty_groups(text, start):
    """End index of the group whose opening brace is at or after start."""
    depth = 0
    index = text.index("{", start)
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1


def cell_model(name, body):
    pins = []
    functions = {}
    for match in re.finditer(r"\n\s*pin\s*\(\s*(\w+)\s*\)\s*\{", body):
        end = liberty_groups(body, match.start())
        group = body[match.end():end]
        direction = re.search(r"direction\s*:\s*(\w+)", group)
        if not direction:
            raise CheckError(f"{name}: pin {match.group(1)} without a direction")
        if direction.group(1) == "internal":
            continue
        pins.append((match.group(1), direction.group(1)))
        function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", group)
        if function:
            functions[match.group(1)] = function.group(1)
    lines = [f"module {name} ({', '.join(pin for pin, _ in pins)});"]
    for pin, direction in pins:
        lines.append(f"  {direction} {pin};")

    # Clock gate: enable latched while the clock is low
    if name.startswith("ICG"):
        lines += ["  reg enable_latch;",
                  "  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;",
                  "  assign GCLK = CLK & enable_latch;",
                  "endmodule"]
        return "\n".join(lines)

    flop = re.search(r"\n\s*ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
    latch = re.search(r"\n\s*latch\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{([^}]*)\}", body)
    if "statetable" in body:
        raise CheckError(f"{name}: no model for a state table")
    if flop or latch:
        state, state_inverse, group = (flop or latch).groups()

        def attribute(key):
            found = re.search(key + r"\s*:\s*\"([^\"]*)\"", group)
            return liberty_expression(found.group(1)) if found else None

        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_inverse} = ~{state};")
        clear = attribute("clear")
        preset = attribute("preset")
        if flop:
            clock = attribute("clocked_on")
            data = attribute("next_state")
            lines.append(f"  wire clocked = {clock};")
            events = ["posedge clocked"]
            if clear:
                lines.append(f"  wire clear_active = {clear};")
                events.append("posedge clear_active")
            if preset:
                lines.append(f"  wire preset_active = {preset};")
                events.append("posedge preset_active")
            lines.append(f"  always @({' or '.join(events)})")
            branch = "    "
            if clear:
                lines.append(f"{branch}if (clear_active) {state} <= 1'b0; else")
            if preset:
                lines.append(f"{branch}if (preset_active) {state} <= 1'b1; else")
            lines.append(f"{branch}{state} <= {data};")
        else:
            enable = attribute("enable")
            data = attribute("data_in")
            lines.append(f"  always @* if ({enable}) {state} = {data};")
    for pin, direction in pins:
        if direction == "output":
            if pin not in functions:
                raise CheckError(f"{name}: output {pin} without a function")
            lines.append(f"  assign {pin} = {liberty_expression(functions[pin])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(liberty_paths, wanted, path):
    found = {}
    for liberty in liberty_paths:
        with open(liberty) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in wanted and name not in found:
                end = liberty_groups(text, match.start())
                found[name] = cell_model(name, text[match.end():end])
    missing = []
    for name in sorted(wanted - set(found)):
        if re.match(r"(TAPCELL|FILLER|DECAP)", name):
            found[name] = f"module {name} ();\nendmodule"
        else:
            missing.append(name)
    if missing:
        raise CheckError("no Liberty model for " + ", ".join(missing))
    with open(path, "w") as handle:
        handle.write("// Cell models written by scripts/scan_shift.py from the kit's Liberty\n\n")
        handle.write("\n\n".join(found[name] for name in sorted(found)) + "\n")


# ----------------------------------------------------------------------------
# Chain report
# ----------------------------------------------------------------------------

def read_report(path):
    """Chains of a report: members, parity at each SI and at scan_out."""
    if not os.path.isfile(path):
        raise CheckError("no chain report " + path)
    chains = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split() != ["chain", "index", "instance", "inversion"]:
        raise CheckError(f"{path}: header 'chain index instance inversion' missing")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4 or not fields[0].isdigit():
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        chain, index, instance, inversion = fields
        entry = chains.setdefault(int(chain), {"members": [], "out": None, "through": None})
        if entry["out"] is not None:
            raise CheckError(f"{path}:{number}: row after the chain's output")
        if index == "-" and inversion == "-":
            through = re.fullmatch(r"(\w+)/scan_in\\?\[(\d+)\\?\]", instance)
            if not through or entry["members"] or entry["through"]:
                raise CheckError(f"{path}:{number}: unparsed block row '{line}'")
            entry["through"] = (through.group(1), int(through.group(2)))
        elif inversion not in ("0", "1"):
            raise CheckError(f"{path}:{number}: inversion must be 0 or 1 in '{line}'")
        elif index == "out":
            entry["out"] = int(inversion)
        elif index.isdigit() and int(index) == len(entry["members"]):
            entry["members"].append(([instance.replace("\\", "")], int(inversion)))
        else:
            raise CheckError(f"{path}:{number}: index out of order in '{line}'")
    for chain, entry in chains.items():
        if entry["through"] is None and (entry["out"] is None or not entry["members"]):
            raise CheckError(f"{path}: chain {chain} has no members or no output row")
    if not chains or sorted(chains) != list(range(len(chains))):
        raise CheckError(f"{path}: chains are not numbered from 0 without gaps")
    return chains


def expand(chains, block_reports):
    """Chains that run through a hardened block take the block's members."""
    expanded = {}
    for chain, entry in chains.items():
        if entry["through"] is None:
            expanded[chain] = entry
            continue
        instance, block_chain = entry["through"]
        if block_chain not in block_reports:
            raise CheckError(f"chain {chain} runs through {instance} chain {block_chain}, which no block report has")
        inner = block_reports[block_chain]
        expanded[chain] = {
            "members": [([instance] + path, inversion) for path, inversion in inner["members"]],
            "out": inner["out"],
        }
    return expanded


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def reference(path):
    """Hierarchical reference to an instance, each level escaped, since
    flattened names hold dots and brackets."""
    return ".".join("\\" + part + " " for part in path)


def write_testbench(bench_path, top, ports, chains, clocks, high, seed, separation):
    scan_width = ports.get("scan_in", (None, 0))[1]
    if "scan_in" not in ports or "scan_out" not in ports or "scan_en" not in ports:
        raise CheckError(f"{top} has no scan_in, scan_out or scan_en port")
    if len(chains) != scan_width:
        raise CheckError(f"{len(chains)} chains in the report, {scan_width} scan inputs on {top}")
    if not 0 < separation < SHIFT_PERIOD_NS:
        raise CheckError(f"scan_en separation {separation} ns lies outside the {SHIFT_PERIOD_NS} ns shift period")
    longest      = max(len(entry["members"]) for entry in chains.values())
    cycles       = longest + EXTRA_BITS
    shift_edges  = cycles - 1
    capture_edge = shift_edges + 1
    lead         = SHIFT_PERIOD_NS - separation
    setup_ps     = round(SCAN_EN_SETUP_NS * 1000)
    generator    = random.Random(seed)
    lines = ["`timescale 1ns/1ps", "", "module scan_tb;", ""]
    connections = []
    for port, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{port};")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", "",
              "  integer edges  = 0;",
              "  integer errors = 0;",
              "  integer phase  = 1;",
              "  integer shifts;", ""]

    # Patterns, one bit for each shift edge
    for chain in chains:
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  reg [{cycles - 1}:0] pattern{chain} = {cycles}'b{bits[::-1]};")
        lines.append(f"  integer output_errors{chain} = 0;")
    for chain in chains:
        bits = "".join(generator.choice("01") for _ in range(cycles))
        lines.append(f"  reg [{cycles - 1}:0] second_pattern{chain} = {cycles}'b{bits[::-1]};")
    lines.append("")

    lines.append("  initial begin")
    for port, (direction, width) in ports.items():
        if direction != "input":
            continue
        if port in clocks:
            value = "1'b0"
        elif port == "scan_en" or port in high:
            value = f"{width}'b" + "1" * width
        elif port == "scan_in":
            value = "{" + ", ".join(f"pattern{chain}[0]" for chain in reversed(sorted(chains))) + "}"
        else:
            value = f"{width}'b0"
        lines.append(f"    {port} = {value};")
    lines.append("  end")
    lines.append("")

    # The clocks first rise one period after time 0, so that the initial
    # scan_en also meets its separation
    half = SHIFT_PERIOD_NS / 2
    for clock in clocks:
        if clock not in ports:
            raise CheckError(f"{top} has no clock port {clock}")
        lines.append(f"  initial #{half} forever #{half} {clock} = ~{clock};")
    lines += ["", f"  always @(posedge {clocks[0]}) edges <= edges + 1;", ""]

    # Shift, capture and shift again
    lines += ["  initial begin",
              f"    repeat ({shift_edges}) @(posedge {clocks[0]});",
              f"    #{lead:.3f} scan_en = 1'b0;",
              f"    @(posedge {clocks[0]});",
              f"    #{lead:.3f} scan_en = 1'b1;",
              "  end", ""]

    # scan_en separation from each clock's next rising edge, in ps to keep
    # rounding out of the comparison
    lines += ["  realtime scan_en_change = 0;",
              "  integer separation;",
              f"  integer closest = {round(SHIFT_PERIOD_NS * 1000)};"]
    for clock in clocks:
        lines.append(f"  reg scan_en_pending_{clock} = 0;")
    lines += ["", "  always @(scan_en) begin", "    scan_en_change = $realtime;"]
    for clock in clocks:
        lines.append(f"    scan_en_pending_{clock} = 1;")
    lines += ["  end", ""]
    for clock in clocks:
        lines += [f"  always @(posedge {clock}) if (scan_en_pending_{clock}) begin",
                  f"    scan_en_pending_{clock} = 0;",
                  "    separation = $rtoi(($realtime - scan_en_change) * 1000.0 + 0.5);",
                  "    if (separation < closest) closest = separation;",
                  f"    if (separation < {setup_ps}) begin",
                  f"      $display(\"SCAN FAIL scan_en changed to %b at %0.3f ns, %0.3f ns before the rising edge of {clock}, {SCAN_EN_SETUP_NS:.3f} ns required\",",
                  "               scan_en, scan_en_change, separation / 1000.0);",
                  "      errors = errors + 1;",
                  "    end",
                  "  end", ""]

    # After its length in edges, every flop holds its pattern bit, and QN
    # shows it inverted with the parity at its SI. From then on the output
    # carries the pattern with the parity at scan_out.
    for chain, entry in sorted(chains.items()):
        length = len(entry["members"])
        lines.append(f"  task check_chain{chain};")
        lines.append("    integer wrong;")
        lines.append("    begin")
        lines.append("      wrong = 0;")
        for index, (path, inversion) in enumerate(entry["members"]):
            instance = "/".join(path)
            bit = length - 1 - index
            expected = f"~(pattern{chain}[{bit}] ^ 1'b{inversion})"
            lines.append(f"      if (dut.{reference(path)}.QN !== {expected}) begin")
            lines.append(f"        if (wrong == 0) $display(\"SCAN FAIL chain {chain} first wrong state at index {index} {instance} in phase %0d\", phase);")
            lines.append("        wrong = wrong + 1;")
            lines.append("      end")
        lines.append(f"      $display(\"chain {chain} phase %0d: {length} flops, %0d hold a wrong bit\", phase, wrong);")
        lines.append("      errors = errors + wrong;")
        lines.append("    end")
        lines.append("  endtask")
        lines.append("")

    # The capture edge loads unknown values, which only flush out. Phase 2
    # counts its shifts from that edge and checks the second pattern.
    lines.append(f"  always @(negedge {clocks[0]}) begin")
    lines.append(f"    if (edges == {capture_edge}) begin")
    lines.append("      phase = 2;")
    for chain in sorted(chains):
        lines.append(f"      pattern{chain} = second_pattern{chain};")
        lines.append(f"      output_errors{chain} = 0;")
    lines.append("    end")
    lines.append(f"    shifts = phase == 1 ? edges : edges - {capture_edge};")
    lines.append("")
    for chain, entry in sorted(chains.items()):
        length = len(entry["members"])
        lines.append(f"    if (shifts == {length}) check_chain{chain};")
        lines.append(f"    if (shifts >= {length} && shifts < {length + EXTRA_BITS} &&")
        lines.append(f"        scan_out[{chain}] !== (pattern{chain}[shifts - {length}] ^ 1'b{entry['out']})) begin")
        lines.append(f"      if (output_errors{chain} < 5) $display(\"SCAN FAIL chain {chain} output bit %0d after %0d edges in phase %0d\", shifts - {length}, edges, phase);")
        lines.append(f"      output_errors{chain} = output_errors{chain} + 1;")
        lines.append("      errors = errors + 1;")
        lines.append("    end")
        lines.append(f"    scan_in[{chain}] <= pattern{chain}[shifts];")
    lines.append("")
    lines.append(f"    if (phase == 2 && shifts == {shift_edges}) begin")
    lines.append(f"      $display(\"FIGURE scan_shift_edges %0d\", 2 * {shift_edges});")
    lines.append(f"      $display(\"FIGURE scan_capture_edge %0d\", {capture_edge});")
    lines.append("      $display(\"FIGURE scan_en_separation_ns %0.3f\", closest / 1000.0);")
    lines.append("      if (errors == 0) $display(\"SCAN PASS\");")
    lines.append("      else $display(\"SCAN FAIL %0d errors\", errors);")
    lines.append("      $finish;")
    lines.append("    end")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    with open(bench_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--block-report")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--scan-en-setup", type=float, default=SCAN_EN_SETUP_NS)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in arguments.netlist + arguments.model:
        if not os.path.isfile(path):
            raise CheckError("no file " + path)
    liberty = sorted(set(sum((glob.glob(pattern) for pattern in arguments.liberty), [])))
    if not liberty:
        raise CheckError("no Liberty file matches " + " ".join(arguments.liberty))

    modules, used = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        raise CheckError(f"no module {arguments.top} in the netlists")
    macro_models = set()
    for path in arguments.model:
        with open(path) as handle:
            macro_models |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    cells = used - set(modules) - macro_models
    cell_file = os.path.join(arguments.work, "cells.v")
    write_cell_models(liberty, cells, cell_file)

    chains = read_report(arguments.report)
    block = read_report(arguments.block_report) if arguments.block_report else {}
    chains = expand(chains, block)
    print(f"scan: {len(chains)} chains, lengths "
          + " ".join(str(len(chains[chain]["members"])) for chain in sorted(chains)))

    bench = os.path.join(arguments.work, "scan_tb.v")
    write_testbench(bench, arguments.top, modules[arguments.top], chains, arguments.clock,
                    arguments.high, arguments.seed, arguments.scan_en_setup)

    program = os.path.join(arguments.work, "scan.vvp")
    compile_log = os.path.join(arguments.work, "compile.log")
    command = ["iverilog", "-g2012", "-o", program, "-s", "scan_tb", bench, cell_file] \
        + arguments.model + arguments.netlist
    with open(compile_log, "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise CheckError("compilation failed, see " + compile_log)
    run_log = os.path.join(arguments.work, "run.log")
    with open(run_log, "w") as log:
        try:
            status = subprocess.run(["vvp", "-n", program], stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {arguments.timeout} s")
    with open(run_log) as log:
        output = log.read()
    summary = [line for line in output.splitlines()
               if line.startswith(("chain ", "SCAN", "FIGURE"))]
    print("\n".join(summary[:60]))
    if status != 0 or "SCAN PASS" not in output or "SCAN FAIL" in output:
        raise CheckError(f"shift failed (simulator exit {status}), see {run_log}")
    print("scan_shift: PASS")


if __name__ == "__main__":
    try:
        main()
    except (CheckError, OSError, ValueError) as error:
        print(f"scan_shift: FAIL, {error}")
        sys.exit(1)
