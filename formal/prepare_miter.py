#!/usr/bin/env python3
"""Prepare the flattened miter netlist for a single-clock proof."""
import argparse
import re
import sys

ICG_TYPE = "\\ICGx2_ASAP7_75t_R"
CLOCK = "\\clk"


BIT = re.compile(r"^(\\\S+|\$\S+)(?: \[(\d+)\])?$")
UNDEFINED = re.compile(r"^\d+'x+$")
CONNECTION = re.compile(r"^  connect ([\\$]\S+(?: \[\d+\])?) ([\\$]\S+(?: \[\d+\])?)$")


def fail(message):
    sys.exit(f"prepare_miter: {message}")


def parse_module(lines):
    """Split a module body into cells and other lines."""
    items = []
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith("  cell "):
            _, kind, name = line.split()
            body = []
            index += 1
            while lines[index] != "  end":
                body.append(lines[index])
                index += 1
            items.append({"kind": kind, "name": name, "body": body})
        else:
            items.append(line)
        index += 1
    return items


def port(cell, name):
    for line in cell["body"]:
        words = line.split(None, 2)
        if words[0] == "connect" and words[1] == name:
            return words[2]
    fail(f"cell {cell['name']} has no port {name}")


def set_port(cell, name, value):
    for position, line in enumerate(cell["body"]):
        words = line.split(None, 2)
        if words[0] == "connect" and words[1] == name:
            cell["body"][position] = f"    connect {name} {value}"
            return
    cell["body"].append(f"    connect {name} {value}")


def bit(text):
    match = BIT.match(text)
    if not match:
        fail(f"a clock net is not a single bit: {text}")
    return (match.group(1), int(match.group(2) or 0))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--top", required=True, help="miter module")
    parser.add_argument("--shared", required=True, help="pattern of the mutant's stand-in outputs to share")
    parser.add_argument("--count", type=int, required=True, help="number of shared outputs expected")
    args = parser.parse_args()
    shared_pattern = re.compile(args.shared)

    with open(args.source) as handle:
        lines = handle.read().split("\n")

    start = lines.index(f"module \\{args.top}")
    end = lines.index("end", start)
    items = parse_module(lines[start + 1:end])
    cells = [item for item in items if isinstance(item, dict)]

    # Follow one-bit buffers and connections back to the driving net
    driver = {}
    for cell in cells:
        if cell["kind"] == "$buf" and "    parameter \\WIDTH 1" in cell["body"]:
            source = port(cell, "\\A")
            if BIT.match(source):
                driver[bit(port(cell, "\\Y"))] = bit(source)
    for item in items:
        match = isinstance(item, str) and CONNECTION.match(item)
        if match:
            driver[bit(match.group(1))] = bit(match.group(2))

    def root(net):
        seen = set()
        while net in driver:
            if net in seen:
                fail(f"a loop of connections at {net}")
            seen.add(net)
            net = driver[net]
        return net

    # Find every clock gate
    gates = {}
    for cell in cells:
        if cell["kind"] == ICG_TYPE:
            if root(bit(port(cell, "\\CLK"))) != (CLOCK, 0):
                fail(f"{cell['name']} is not clocked by {CLOCK}")
            gates[root(bit(port(cell, "\\GCLK")))] = cell
    print(f"prepare_miter: {len(gates)} clock gates")

    # Turn each gated register into a register on clk with the gate's enable
    # A kit gate latches ENA | SE while CLK is low and passes the next rising edge
    # only if it was set, which is a clock enable sampled at that edge.
    enables = {}
    rewritten = 0
    for cell in cells:
        if cell["kind"] == ICG_TYPE or "\\CLK" not in [line.split()[1] for line in cell["body"] if line.startswith("    connect")]:
            continue
        clock = root(bit(port(cell, "\\CLK")))
        if clock == (CLOCK, 0):
            continue
        if clock not in gates:
            fail(f"{cell['name']} has a clock that is neither {CLOCK} nor a gate output")
        if cell["kind"] != "$dff":
            fail(f"{cell['name']} on a gated clock is a {cell['kind']}, not a $dff")
        gate = gates[clock]
        if gate["name"] not in enables:
            enables[gate["name"]] = f"\\formal_enable_{len(enables)}"
        cell["kind"] = "$dffe"
        cell["body"].insert(0, "    parameter \\EN_POLARITY 1")
        set_port(cell, "\\CLK", port(gate, "\\CLK"))
        set_port(cell, "\\EN", enables[gate["name"]])
        rewritten += 1
    print(f"prepare_miter: {rewritten} registers moved from gated clocks to enables")

    # Share the stand-ins' outputs between the copies
    shared = 0
    for cell in cells:
        if cell["kind"] == "$buf":
            target = port(cell, "\\Y")
            if shared_pattern.match(target) and UNDEFINED.match(port(cell, "\\A")):
                set_port(cell, "\\A", "\\original." + target[len("\\mutant."):])
                shared += 1
    if shared != args.count:
        fail(f"shared {shared} stand-in outputs, expected {args.count}")
    print(f"prepare_miter: {shared} stand-in outputs shared")

    # Write the module with an OR of ENA and SE in place of each gate
    output = lines[:start + 1]
    for gate_name, wire in enables.items():
        output.append(f"  wire {wire}")
    for item in items:
        if isinstance(item, str):
            output.append(item)
        elif item["kind"] == ICG_TYPE:
            wire = enables.get(item["name"])
            if wire is None:
                continue
            output += [
                f"  cell $or {item['name']}",
                "    parameter \\A_SIGNED 0",
                "    parameter \\B_SIGNED 0",
                "    parameter \\A_WIDTH 1",
                "    parameter \\B_WIDTH 1",
                "    parameter \\Y_WIDTH 1",
                f"    connect \\A {port(item, chr(92) + 'ENA')}",
                f"    connect \\B {port(item, chr(92) + 'SE')}",
                f"    connect \\Y {wire}",
                "  end",
            ]
        else:
            output.append(f"  cell {item['kind']} {item['name']}")
            output += item["body"]
            output.append("  end")
    output += lines[end:]

    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"prepare_miter: wrote {args.output}")


if __name__ == "__main__":
    main()
