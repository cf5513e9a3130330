#!/usr/bin/env python3
import argparse
import json
import re
import sys

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_(df\w+|dlh\w+|dll\w+)$")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower()
    if value[0] in "sS":
        base = value[1].lower()
        value = value[1:]
    digits = value[1:].replace("_", "")
    width = int(size)
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits)
    elif base == "o":
        bits = "".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit.lower() for bit in bits]


def parse(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError(f"{path}: unexpected end of file")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"{path}: expected '{expected}', found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(expression())
                separator = take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{path}: bad concatenation near '{separator}'")
        if "'" in token:
            return constant_bits(token)
        name = name_of(token)
        if peek() == "[":
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        if name in module.ranges:
            high, low = module.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = Module(name_of(take()))
            modules[module.name] = module
            if peek() == "(":
                take("(")
                while peek() != ")":
                    item = take()
                    if item != ",":
                        module.ports.append(name_of(item))
                take(")")
            take(";")
        elif token == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"{path}: '{token}' outside a module")
        elif token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            span = None
            if peek() == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                span = (high, low)
            while True:
                name = name_of(take())
                if span is not None:
                    module.ranges[name] = span
                if token in ("input", "output", "inout"):
                    module.directions[name] = token
                if take() == ";":
                    break
        elif token == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
        else:
            cell = token
            if peek() == "#":
                raise NetlistError(f"{path}: parameterized instance of {cell} is not supported")
            instance = name_of(take())
            take("(")
            pins = {}
            while peek() != ")":
                separator = take()
                if separator == ",":
                    continue
                if separator != ".":
                    raise NetlistError(f"{path}: positional connection on {instance}")
                pin = take()
                take("(")
                bits = [] if peek() == ")" else expression()
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
            take(")")
            take(";")
            module.instances.append((cell, instance, pins))
    return modules


def port_bits(module, name):
    if name not in module.ranges:
        return [name]
    high, low = module.ranges[name]
    return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]


def trace(module, inner):
    """Follow every scan_in bit to a scan_out bit. inner maps a module name to its own chains."""
    loads = {}
    for cell, instance, pins in module.instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((cell, instance, pin, pins))
    for left, right in module.assigns:
        loads.setdefault(right, []).append(("assign", left, "A", {"A": right, "X": left}))

    outputs = set(port_bits(module, "scan_out")) if "scan_out" in module.directions else set()
    scan_flops = {instance for cell, instance, pins in module.instances if SCAN_FLOP.match(cell)}
    plain_flops = sum(1 for cell, instance, pins in module.instances if PLAIN_FLOP.match(cell))
    on_chain = {}
    chains = []

    # follow a net through buffers and inverters to the scan elements it feeds
    def reach(net, parity):
        found = []
        ports = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ports.append((net, parity))
            for cell, instance, pin, pins in loads.get(net, []):
                if cell == "assign" or (BUFFER.match(cell) and pin == "A"):
                    if pins.get("X"):
                        pending.append((pins["X"], parity))
                elif INVERTER.match(cell) and pin == "A":
                    if pins.get("Y"):
                        pending.append((pins["Y"], parity ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SCD":
                    found.append(("flop", instance, pins, parity))
                elif cell in inner and pin.startswith("scan_in["):
                    found.append(("block", instance, (cell, pin, pins), parity))
        return found, ports

    if "scan_in" not in module.directions:
        raise NetlistError(f"module {module.name} has no scan_in port")

    for start in port_bits(module, "scan_in"):
        index = int(start[start.index("[") + 1:-1]) if "[" in start else 0
        net = start
        parity = 0
        length = 0
        flops = 0
        segments = []
        problem = None
        while True:
            found, ports = reach(net, parity)
            if len(found) > 1:
                problem = f"net {net} feeds {len(found)} scan elements"
                break
            if found and ports:
                problem = f"net {net} feeds both {ports[0][0]} and a scan element"
                break
            if ports:
                if len(ports) > 1 or ports[0][0] != f"scan_out[{index}]":
                    problem = "ends on " + ", ".join(port for port, _ in ports)
                    break
                parity = ports[0][1]
                break
            if not found:
                problem = f"open after {length} flops at net {net}"
                break
            kind, instance, detail, parity = found[0]
            if kind == "flop":
                if instance in on_chain:
                    problem = f"flop {instance} is already on chain {on_chain[instance]}"
                    break
                on_chain[instance] = index
                length += 1
                flops += 1
                net = detail.get("Q")
                if net is None:
                    net = detail.get("Q_N")
                    parity ^= 1
                if net is None:
                    problem = f"flop {instance} has no output connected"
                    break
            else:
                cell, pin, pins = detail
                inner_index = int(pin[pin.index("[") + 1:-1])
                inner_chain = inner.get(cell, {}).get(inner_index)
                if inner_chain is None or inner_chain["length"] == 0:
                    problem = f"{instance} ({cell}) has no good chain {inner_index}"
                    break
                length += inner_chain["length"]
                parity ^= inner_chain["inverted"]
                segments.append({"instance": instance, "chain": inner_index, "length": inner_chain["length"]})
                net = pins.get(f"scan_out[{inner_index}]")
                if net is None:
                    problem = f"{instance} scan_out[{inner_index}] is not connected"
                    break
            if length > 10 * len(module.instances) + 1000000:
                problem = "chain does not end"
                break
        if problem is None and length == 0:
            problem = "chain of length 0"
        chains.append({"index": index, "length": length if problem is None else 0, "traced": length,
                       "flops": flops, "inverted": parity, "segments": segments, "problem": problem})

    loose = sorted(scan_flops - set(on_chain))
    return {"module": module.name, "chains": chains, "scan_flops": len(scan_flops),
            "plain_flops": plain_flops, "loose_flops": loose}


def bench(module, result, clocks, high, period, compare):
    chains = result["chains"]
    longest = max([chain["traced"] for chain in chains] + [1])
    cycles = longest + compare
    width = len(port_bits(module, "scan_in"))
    half = period / 2
    lines = ["`timescale 1ns/10ps", "", "module scan_shift_tb;", "",
             "    reg clock;", f"    reg [{width - 1}:0] scan_in;", f"    wire [{width - 1}:0] scan_out;",
             f"    reg [{width - 1}:0] pattern [0:{cycles - 1}];",
             f"    integer errors [0:{width - 1}];", f"    integer unknown [0:{width - 1}];",
             f"    integer first_known [0:{width - 1}];",
             "    integer cycle;", "    integer chain;", "    integer seed;", "    integer failed;", ""]

    connections = []
    for port in module.ports:
        if port in ("scan_in", "scan_out"):
            connections.append(f"        .{port}({port})")
        elif module.directions.get(port) != "input":
            connections.append(f"        .{port}()")
        elif port in clocks:
            connections.append(f"        .{port}(clock)")
        elif port in high:
            bits = len(port_bits(module, port))
            connections.append(f"        .{port}({{{bits}{{1'b1}}}})")
        else:
            bits = len(port_bits(module, port))
            connections.append(f"        .{port}({{{bits}{{1'b0}}}})")
    lines.append(f"    {module.name} dut (")
    lines.append(",\n".join(connections))
    lines.append("    );")
    lines.append("")

    for key in ("length", "inverted"):
        lines += [
            f"    function integer chain_{key}(input integer index);",
            "        begin",
            "            case (index)",
        ]
        for chain in chains:
            lines.append(f"                {chain['index']}: chain_{key} = {chain[key]};")
        lines += [f"                default: chain_{key} = 0;", "            endcase", "        end", "    endfunction", ""]

    lines += [
        "    initial begin",
        "        seed = 20261;",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1)",
        "            pattern[cycle] = $random(seed);",
        f"        for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "            errors[chain] = 0;",
        "            unknown[chain] = 0;",
        "            first_known[chain] = -1;",
        "        end",
        "        clock = 1'b0;",
        "        scan_in = 0;",
        f"        #{half};",
        "",
        "        // sample each scan_out ahead of the edge that shifts the next bit in",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"            for (chain = 0; chain < {width}; chain = chain + 1) begin",
        "                if (first_known[chain] < 0 && scan_out[chain] !== 1'bx && scan_out[chain] !== 1'bz)",
        "                    first_known[chain] = cycle;",
        "                if (chain_length(chain) > 0 && cycle >= chain_length(chain)) begin",
        "                    if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz)",
        "                        unknown[chain] = unknown[chain] + 1;",
        "                    else if (scan_out[chain] !== (pattern[cycle - chain_length(chain)][chain] ^ chain_inverted(chain)))",
        "                        errors[chain] = errors[chain] + 1;",
        "                end",
        "            end",
        "            scan_in = pattern[cycle];",
        f"            #{half} clock = 1'b1;",
        f"            #{half} clock = 1'b0;",
        "        end",
        "",
        "        failed = 0;",
        f"        for (chain = 0; chain < {width}; chain = chain + 1) begin",
        f"            if (chain_length(chain) == 0 || errors[chain] != 0 || unknown[chain] != 0)",
        "                failed = failed + 1;",
        "            $display(\"chain %0d length %0d: %s (%0d bits compared, %0d wrong, %0d unknown, first known bit after %0d cycles)\",",
        "                chain, chain_length(chain), (chain_length(chain) == 0 || errors[chain] != 0 || unknown[chain] != 0) ? \"FAIL\" : \"PASS\",",
        f"                chain_length(chain) > 0 ? {cycles} - chain_length(chain) : 0, errors[chain], unknown[chain], first_known[chain]);",
        "        end",
        "        if (failed == 0)",
        "            $display(\"simulation: PASS\");",
        "        else",
        "            $display(\"simulation: FAIL on %0d chains\", failed);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n", cycles


def stub(module, chains):
    """A block reduced to its traced scan paths, one shift register a chain."""
    lines = [f"module {module.name} ("]
    lines.append(",\n".join(f"    {port}" for port in module.ports))
    lines.append(");")
    for port in module.ports:
        span = module.ranges.get(port)
        width = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f"    {module.directions[port]}{width} {port};")
    lines.append("")
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        lines.append(f"    reg [{length - 1}:0] chain{index};")
        lines.append("")
        lines.append("    always @(posedge clk_core)")
        if length > 1:
            lines.append(f"        chain{index} <= {{chain{index}[{length - 2}:0], scan_in[{index}]}};")
        else:
            lines.append(f"        chain{index} <= scan_in[{index}];")
        lines.append("")
        lines.append(f"    assign #0.1 scan_out[{index}] = chain{index}[{length - 1}] ^ 1'b{chain['inverted']};")
        lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--inner", action="append", default=[], help="chains of a block, as JSON from an earlier run")
    parser.add_argument("--json", required=True)
    parser.add_argument("--bench")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--high", action="append", default=[])
    parser.add_argument("--period", type=float, default=10.0)
    parser.add_argument("--compare", type=int, default=256, help="bits compared at each scan_out")
    parser.add_argument("--stub", help="write the module reduced to its chains")
    args = parser.parse_args()

    try:
        modules = parse(args.netlist)
    except (OSError, NetlistError, ValueError) as error:
        print(f"netlist: {error}")
        return 2
    if args.top not in modules:
        print(f"netlist: module {args.top} not found in {args.netlist}")
        return 2

    inner = {}
    for path in args.inner:
        with open(path) as handle:
            block = json.load(handle)
        inner[block["module"]] = {chain["index"]: chain for chain in block["chains"] if chain["problem"] is None}

    module = modules[args.top]
    try:
        result = trace(module, inner)
    except NetlistError as error:
        print(f"trace: {error}")
        return 2
    with open(args.json, "w") as handle:
        json.dump(result, handle, indent=1)
    if args.stub:
        good = {chain["index"]: chain for chain in result["chains"] if chain["problem"] is None}
        with open(args.stub, "w") as handle:
            handle.write(stub(module, good))

    blocks = {}
    for cell, instance, pins in module.instances:
        if cell in inner:
            blocks.setdefault(cell, []).append(instance)
    print(f"{args.top}: {len(result['chains'])} chains, {result['scan_flops']} scan flops, "
          f"{result['plain_flops']} plain flops and latches outside scan")
    for cell, instances in blocks.items():
        print(f"{args.top}: {len(instances)} instances of {cell} taken with their own chains")
    for chain in result["chains"]:
        through = ""
        if chain["segments"]:
            through = " through " + ", ".join(f"{segment['instance']} chain {segment['chain']}" for segment in chain["segments"])
        state = "traced" if chain["problem"] is None else "FAIL, " + chain["problem"]
        print(f"trace chain {chain['index']}: {chain['traced']} flops{through}, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}: {state}")
    if result["loose_flops"]:
        print(f"trace: FAIL, {len(result['loose_flops'])} scan flops on no chain, first {result['loose_flops'][0]}")

    if args.bench:
        text, cycles = bench(module, result, set(args.clock), set(args.high), args.period, args.compare)
        with open(args.bench, "w") as handle:
            handle.write(text)
        print(f"bench: {cycles} shift cycles")

    bad = [chain for chain in result["chains"] if chain["problem"] is not None]
    return 1 if bad or result["loose_flops"] else 0


if __name__ == "__main__":
    sys.exit(main())
