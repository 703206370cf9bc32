#!/usr/bin/env python3
# Cell models from the ASAP7 Liberty

import argparse
import glob
import gzip
import os
import re
import sys

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def fail(message):
    print(f"cell models: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# Translate a Liberty function into a Verilog expression
def expression(text, cell):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\s+|.", text)
    out = []
    previous = None
    for token in tokens:
        if token.isspace():
            continue
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if operand_start and previous in ("operand", ")"):
            out.append("&")
        if token in ("*", "&"):
            out.append("&")
            previous = "op"
        elif token in ("+", "|"):
            out.append("|")
            previous = "op"
        elif token == "^":
            out.append("^")
            previous = "op"
        elif token == "!":
            out.append("~")
            previous = "op"
        elif token == "(":
            out.append("(")
            previous = "op"
        elif token == ")":
            out.append(")")
            previous = ")"
        elif token in ("0", "1"):
            out.append("1'b" + token)
            previous = "operand"
        elif re.match(r"[A-Za-z_]", token):
            out.append(token)
            previous = "operand"
        else:
            fail(f"{cell}: cannot translate function '{text}' at '{token}'")
    return " ".join(out)


# Read the cells of one Liberty file into a dictionary
def read_liberty(path, wanted, cells):
    depth = 0
    cell = None
    group = None
    with open_text(path) as handle:
        for line in handle:
            stripped = line.strip()
            if depth == 1:
                match = re.match(r"cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", stripped)
                if match:
                    name = match.group(1)
                    cell = {"pins": [], "ff": None, "latch": None, "icg": None} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
            elif depth == 2 and cell is not None:
                group = None
                match = re.match(r"(pin|ff|latch)\s*\(\s*([^)]*)\)", stripped)
                if match:
                    kind, names = match.groups()
                    if kind == "pin":
                        group = {"name": names.strip().strip('"'), "direction": None, "function": None}
                        cell["pins"].append(group)
                    else:
                        group = {"state": [n.strip() for n in names.split(",")]}
                        cell[kind] = group
                match = re.match(r"clock_gating_integrated_cell\s*:\s*\"?([A-Za-z_]+)", stripped)
                if match:
                    cell["icg"] = match.group(1)
            elif depth == 3 and cell is not None and group is not None:
                match = re.match(r"([a-z_]+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if match:
                    key, value = match.groups()
                    if key in ("direction", "function", "state_function", "clocked_on", "next_state",
                               "enable", "data_in", "clock_gate_enable_pin", "clock_gate_test_pin",
                               "clock_gate_clock_pin"):
                        group[key] = value.strip()
            depth += line.count("{") - line.count("}")


# Write one module from a parsed cell
def model(name, cell):
    signal_pins = [p for p in cell["pins"] if p["direction"] in ("input", "output")]
    ports = ", ".join(("input  wire " if p["direction"] == "input" else "output wire ") + p["name"]
                      for p in signal_pins)
    lines = [f"module {name} ({ports});"]
    ff = cell["ff"]
    latch = cell["latch"]
    if ff:
        state, inverse = ff["state"]
        clock = ff.get("clocked_on", "")
        match = re.fullmatch(r"\(?\s*(!?)\s*([A-Za-z0-9_]+)\s*\)?", clock)
        if not match or "next_state" not in ff:
            fail(f"{name}: unsupported flop clocked_on '{clock}'")
        edge = "negedge" if match.group(1) else "posedge"
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({edge} {match.group(2)}) {state} <= {expression(ff['next_state'], name)};")
    elif latch:
        state, inverse = latch["state"]
        if "enable" not in latch or "data_in" not in latch:
            fail(f"{name}: latch without enable or data_in")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({expression(latch['enable'], name)}) "
                     f"{state} = {expression(latch['data_in'], name)};")
    elif cell["icg"]:
        if not cell["icg"].startswith("latch_posedge"):
            fail(f"{name}: unsupported clock gate style {cell['icg']}")
        clock = [p["name"] for p in cell["pins"] if p.get("clock_gate_clock_pin") == "true"]
        enables = [p["name"] for p in cell["pins"]
                   if p.get("clock_gate_enable_pin") == "true" or p.get("clock_gate_test_pin") == "true"]
        internal = [p["name"] for p in cell["pins"] if p["direction"] == "internal"]
        if len(clock) != 1 or not enables or len(internal) != 1:
            fail(f"{name}: clock gate pins not recognized")
        # The enable latch is open while the clock is low
        lines.append(f"  reg {internal[0]};")
        lines.append(f"  always_latch if (!{clock[0]}) {internal[0]} = {' | '.join(enables)};")
    for pin in signal_pins:
        if pin["direction"] != "output":
            continue
        function = pin["function"] or pin.get("state_function")
        if not function:
            fail(f"{name}: output {pin['name']} has no function")
        lines.append(f"  assign {pin['name']} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Collect the masters of a netlist, noting which have no connections
def netlist_masters(path):
    masters = {}
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
                connected = not match.group(3).lstrip().startswith(")")
                masters[match.group(1)] = masters.get(match.group(1), False) or connected
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--skip", action="append", default=[], help="masters modelled elsewhere")
    parser.add_argument("cells", nargs="*")
    options = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    library = os.path.join(flow_home, "platforms/asap7/lib/NLDM")
    if not os.path.isdir(library):
        fail(f"no Liberty directory {library}")

    # Gather the cells to model
    connected = {name: True for name in options.cells}
    for netlist in options.netlist:
        if not os.path.isfile(netlist):
            fail(f"no netlist {netlist}")
        for name, used in netlist_masters(netlist).items():
            connected[name] = connected.get(name, False) or used
    for name in options.skip:
        connected.pop(name, None)
    wanted = {n for n in connected if re.search(r"_ASAP7_75t_(R|L|SL)$", n)}
    foreign = sorted(set(connected) - wanted)
    if foreign:
        fail("masters outside the ASAP7 cell library: " + ", ".join(foreign))

    # Read the typical-corner Liberty of each threshold in use
    cells = {}
    for suffix in sorted({n.rsplit("_", 1)[1] for n in wanted}):
        files = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_*_{THRESHOLDS[suffix]}_TT_*.lib*")))
        if not files:
            fail(f"no {THRESHOLDS[suffix]} Liberty in {library}")
        for path in files:
            print(f"cell models: reading {os.path.basename(path)}", flush=True)
            read_liberty(path, wanted, cells)

    # Write the models, empty ones for unconnected physical cells
    missing = [n for n in wanted if n not in cells and connected[n]]
    if missing:
        fail("cells not found in the Liberty: " + ", ".join(sorted(missing)))
    with open(options.out, "w") as out:
        for name in sorted(wanted):
            if name in cells:
                out.write(model(name, cells[name]) + "\n\n")
            else:
                out.write(f"module {name} ();\nendmodule\n\n")
    empty = sorted(n for n in wanted if n not in cells)
    print(f"cell models: {len(wanted)} cells written to {options.out}"
          + (f", {len(empty)} without pins ({', '.join(empty)})" if empty else ""), flush=True)


if __name__ == "__main__":
    main()
