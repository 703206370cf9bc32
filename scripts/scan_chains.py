#!/usr/bin/env python3
# Scan chain tracer

import argparse
import re
import sys

# Chains of each level with their shift clocks, and the outputs of the
# hardened partitions that the level holds as black boxes
BANK_OUTPUTS = {"lane0_credit", "lane1_credit", "lane2_credit", "lane3_credit", "done_window",
                "word_valid", "word_data", "ring_out_valid", "ring_out_data", "scan_out"}
LEVELS = {
    "bank": {"chains": ["clk"] * 5 + ["ring_clk"], "width": 6, "partitions": {}},
    "packer": {"chains": ["clk"] * 4 + ["ring_clk"], "width": 53, "partitions": {"bank": BANK_OUTPUTS}},
}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+(?::\d+)?\])?|\[\d+:\d+\]|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|[(){},.;=]")


def fail(message):
    print(f"scan chains: FAIL {message}", flush=True)
    sys.exit(1)


# Expand one connection into single-bit nets, most significant first
def bits(tokens, widths):
    result = []
    for token in tokens:
        if token in ("{", "}", ","):
            continue
        match = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\s*\[(\d+):(\d+)\]", token)
        if match:
            name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            result += [f"{name}[{i}]" for i in range(high, low + step, step)]
        elif "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "d": 10, "h": 16}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            result += [f"1'b{(number >> i) & 1}" for i in range(int(size) - 1, -1, -1)]
        elif token.startswith("\\"):
            result.append(token)
        elif token in widths and widths[token] > 1:
            high, low = widths[token + "@range"]
            result += [f"{token}[{i}]" for i in range(high, low - 1, -1)]
        else:
            result.append(re.sub(r"\s+", "", token))
    return result


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    tokens = TOKEN.findall(text)
    if tokens[:1] != ["module"]:
        fail(f"{path} does not start with a module")
    top = tokens[1]
    ports = {}
    widths = {}
    instances = []
    assigns = []
    position = tokens.index(";") + 1
    statement = []
    for token in tokens[position:]:
        if token != ";":
            statement.append(token)
            continue
        words = statement
        statement = []
        if not words or words[0] == "endmodule":
            continue
        if words[0] in ("input", "output", "inout", "wire"):
            high, low = 0, 0
            names = words[1:]
            match = re.fullmatch(r"\[(\d+):(\d+)\]", names[0]) if names else None
            if match:
                high, low = int(match.group(1)), int(match.group(2))
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                widths[name] = high - low + 1
                widths[name + "@range"] = (high, low)
                if words[0] != "wire":
                    ports[name] = words[0]
            continue
        if words[0] == "assign":
            equal = words.index("=")
            assigns.append((bits(words[1:equal], widths), bits(words[equal + 1:], widths)))
            continue
        if len(words) < 3 or words[2] != "(":
            fail(f"cannot parse statement '{' '.join(words[:6])}'")
        master, name = words[0], words[1]
        pins = {}
        index = 3
        while index < len(words) and words[index] == ".":
            pin = words[index + 1]
            if words[index + 2] != "(":
                fail(f"cannot parse pin {pin} of {name}")
            depth = 1
            end = index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            pins[pin] = bits(words[index + 3:end - 1], widths)
            index = end + (1 if end < len(words) and words[end] == "," else 0)
        instances.append((master, name, pins))
    return top, ports, widths, instances, assigns


# Read the port directions of the cell models
def model_directions(path):
    directions = {}
    for match in re.finditer(r"module\s+(\w+)\s*\(([^)]*)\)", open(path).read()):
        directions[match.group(1)] = {
            pin: kind for kind, pin in re.findall(r"(input|output)\s+wire\s+(\w+)", match.group(2))}
    return directions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--include", required=True)
    options = parser.parse_args()
    level = LEVELS[options.level]

    print(f"scan chains: reading {options.netlist}", flush=True)
    top, ports, widths, instances, assigns = parse_netlist(options.netlist)
    if top != options.level:
        fail(f"netlist holds module {top}, not {options.level}")
    if widths.get("scan_in") != level["width"] or widths.get("scan_out") != level["width"]:
        fail(f"scan_in or scan_out is not {level['width']} bits wide")
    directions = model_directions(options.models)

    # Map every net to its driver
    driver = {}
    partition_pins = {}
    instance_master = {name: master for master, name, _ in instances}
    for master, name, pins in instances:
        if master in level["partitions"]:
            partition_pins[name] = pins
            continue
        if master == "fakeregfile_128x64":
            for net in pins.get("rdata_out", []):
                driver[net] = (master, name, "rdata_out")
            continue
        if master not in directions:
            fail(f"no model for {master} ({name})")
        for pin, nets in pins.items():
            if directions[master].get(pin) == "output":
                for net in nets:
                    driver[net] = (master, name, pin)
    for left, right in assigns:
        for net, source in zip(left, right):
            driver[net] = ("assign", source, "")

    # Drive the partition outputs from the partition
    for name, pins in partition_pins.items():
        for pin, nets in pins.items():
            if pin in level["partitions"][instance_master[name]]:
                for position, net in enumerate(reversed(nets)):
                    driver[net] = ("partition", name, f"{pin}[{position}]")
    instance_pins = {name: pins for _, name, pins in instances}

    # Follow a clock pin back to a port
    def clock_source(net, seen=0):
        while seen < 64:
            if ports.get(net) == "input":
                return net
            if net not in driver:
                return f"undriven net {net}"
            master, name, pin = driver[net]
            if master == "assign":
                net = name
            elif master.startswith(("BUF", "HB", "CKINV", "INV")):
                net = instance_pins[name]["A"][0]
            elif master.startswith("ICG"):
                net = instance_pins[name]["CLK"][0]
            else:
                return f"{master} {name}"
            seen += 1
        return "a loop"

    # Trace each chain from scan_out back to scan_in
    failures = 0
    rows = []
    on_chain = {}
    for chain in range(level["width"]):
        net = f"scan_out[{chain}]"
        flops = 0
        inversions = 0
        clocks = set()
        problem = None
        visited = set()
        while problem is None:
            if net in visited:
                problem = f"loops at {net}"
                break
            visited.add(net)
            if net == f"scan_in[{chain}]":
                break
            if ports.get(net.split("[")[0]) == "input" or net.startswith("1'b"):
                problem = f"starts at {net}, not scan_in[{chain}]"
                break
            if net not in driver:
                problem = f"breaks at undriven net {net} after {flops} flops"
                break
            master, name, pin = driver[net]
            if master == "assign":
                net = name
            elif master == "partition":
                if not pin.startswith("scan_out["):
                    problem = f"passes through {pin} of {name}"
                    break
                position = int(pin[9:-1])
                net = list(reversed(partition_pins[name]["scan_in"]))[position]
            elif master.startswith("SDFH") and pin == "QN":
                flops += 1
                on_chain[name] = on_chain.get(name, 0) + 1
                inversions += 1
                clocks.add(clock_source(instance_pins[name]["CLK"][0]))
                net = instance_pins[name]["SI"][0]
            elif master.startswith(("BUF", "HB")):
                net = instance_pins[name]["A"][0]
            elif master.startswith("INV"):
                inversions += 1
                net = instance_pins[name]["A"][0]
            else:
                problem = f"passes through {master} {name} pin {pin} after {flops} flops"
        own = chain < len(level["chains"])
        wanted = {level["chains"][chain]} if own else set()
        if problem is None and clocks != wanted:
            problem = f"flops on {', '.join(sorted(clocks)) or 'no clock'}, not {', '.join(sorted(wanted)) or 'none'}"
        clock = level["chains"][chain] if own else "none"
        if problem:
            failures += 1
            print(f"FAIL chain {chain} structure: {problem}", flush=True)
            rows.append((chain, -1, 0, clock))
        else:
            kind = f"{flops} flops on {clock}" if own else "wire through the partition stub"
            print(f"PASS chain {chain} structure: {kind}, {inversions} inversions", flush=True)
            rows.append((chain, flops, inversions % 2, clock))

    # Every scan flop must sit on exactly one chain
    scan_flops = [name for master, name, _ in instances if master.startswith("SDFH")]
    missing = [name for name in scan_flops if name not in on_chain]
    doubled = [name for name, count in on_chain.items() if count > 1]
    if missing or doubled:
        failures += 1
        listed = ", ".join((missing + doubled)[:5])
        print(f"FAIL chain coverage: {len(missing)} of {len(scan_flops)} scan flops on no chain, "
              f"{len(doubled)} on more than one ({listed})", flush=True)
    else:
        print(f"PASS chain coverage: each of the {len(scan_flops)} scan flops is on exactly one chain", flush=True)

    # Write the expectations and the design instance for the testbench
    with open(options.include, "w") as out:
        width = level["width"]
        out.write(f"localparam int WIDTH = {width};\n")
        out.write("localparam int LENGTH [WIDTH] = '{" + ", ".join(str(r[1]) for r in rows) + "};\n")
        out.write("localparam bit INVERT [WIDTH] = '{" + ", ".join(str(r[2]) for r in rows) + "};\n")
        out.write("localparam bit RING [WIDTH] = '{"
                  + ", ".join("1" if r[3] == "ring_clk" else "0" for r in rows) + "};\n")
    with open(options.include.replace(".svh", "_design.svh"), "w") as out:
        connections = []
        for port, kind in sorted(ports.items()):
            if port in ("clk", "ring_clk", "scan_en", "scan_in", "scan_out"):
                connections.append(f".{port}({'1' if port == 'scan_en' else port})")
            elif kind == "input":
                connections.append(f".{port}('0)")
            else:
                connections.append(f".{port}()")
        out.write(f"{top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    # Declare a stub for each partition, with scan_in wired to scan_out
    for master in level["partitions"]:
        pins = next((p for m, _, p in instances if m == master), None)
        if pins is None:
            fail(f"no {master} instance in the netlist")
        outputs = level["partitions"][master] & set(pins)
        with open(options.include.replace(".svh", f"_{master}_stub.sv"), "w") as out:
            out.write(f"module {master} (\n  ")
            out.write(",\n  ".join(
                f"{'output' if pin in outputs else 'input'} wire [{len(nets) - 1}:0] {pin}"
                for pin, nets in pins.items()))
            out.write("\n);\n")
            for pin in sorted(outputs - {"scan_out"}):
                out.write(f"  assign {pin} = '0;\n")
            out.write("  assign scan_out = scan_in;\nendmodule\n")
        if "scan_out" not in outputs:
            fail(f"{master} scan_out is not seen as an output")
        print(f"scan chains: {master} instances are stubs with scan_in wired to scan_out", flush=True)

    print(f"scan chains: {level['width']} chains traced, {failures} failures", flush=True)


if __name__ == "__main__":
    main()
