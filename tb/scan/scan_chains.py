#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^(DLL|DHL)")
CLOCK_GATE = re.compile(r"^ICG")


def load(path, top):
    with open(path) as handle:
        design = json.load(handle)
    module = design["modules"][top]

    # Index every driver by bit
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name, index)
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = ("cell", name, pin)
    return module, drivers


def describe(driver, cells):
    if driver is None:
        return "an undriven net"
    if driver[0] == "port":
        return f"port {driver[1]}[{driver[2]}]"
    return f"{driver[1]} ({cells[driver[1]]['type']}.{driver[2]})"


def clock_root(bit, drivers, cells, memo):
    """Follow a clock pin back through buffers, inverters and gates to a port."""
    seen = []
    while bit not in memo:
        seen.append(bit)
        driver = drivers.get(bit) if isinstance(bit, int) else None
        if driver is None:
            root = f"constant {bit}" if not isinstance(bit, int) else "undriven"
            break
        if driver[0] == "port":
            root = driver[1]
            break
        cell = cells[driver[1]]
        kind = cell["type"]
        if BUFFER.match(kind) or INVERTER.match(kind):
            bit = cell["connections"]["A"][0]
        elif CLOCK_GATE.match(kind):
            bit = cell["connections"]["CLK"][0]
        else:
            root = f"{driver[1]} ({kind})"
            break
    else:
        root = memo[bit]
    for visited in seen:
        memo[visited] = root
    return root


def trace(module, drivers, chain, clocks):
    """Walk scan_out[chain] back to its scan input."""
    cells = module["cells"]
    result = {"flops": 0, "latches": 0, "inverters": 0, "buffers": 0, "clocks": set(), "start": None, "fault": None}
    bit = module["ports"]["scan_out"]["bits"][chain]
    seen = set()
    while True:
        if not isinstance(bit, int):
            result["fault"] = f"constant {bit}"
            break
        if bit in seen:
            result["fault"] = "a loop"
            break
        seen.add(bit)
        driver = drivers.get(bit)
        if driver is None or driver[0] == "port":
            if driver and driver[1] == "scan_in":
                result["start"] = driver[2]
            else:
                result["fault"] = describe(driver, cells)
            break
        name, pin = driver[1], driver[2]
        cell = cells[name]
        kind = cell["type"]
        if SCAN_FLOP.match(kind) and pin == "QN":
            result["flops"] += 1
            result["inverters"] += 1
            result["clocks"].add(clock_root(cell["connections"]["CLK"][0], drivers, cells, clocks))
            bit = cell["connections"]["SI"][0]
        elif LATCH.match(kind) and pin == "Q":
            result["latches"] += 1
            bit = cell["connections"]["D"][0]
        elif BUFFER.match(kind) and pin == "Y":
            result["buffers"] += 1
            bit = cell["connections"]["A"][0]
        elif INVERTER.match(kind) and pin == "Y":
            result["inverters"] += 1
            bit = cell["connections"]["A"][0]
        else:
            result["fault"] = describe(driver, cells)
            break
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened netlist in Yosys JSON")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    args = parser.parse_args()

    module, drivers = load(args.netlist, args.top)
    ports = module["ports"]
    if "scan_out" not in ports or "scan_in" not in ports:
        print(f"FAIL: {args.top} has no scan_in or scan_out port")
        return 1
    chains = len(ports["scan_out"]["bits"])
    print(f"{args.top}: {chains} chains, {len(module['cells'])} cells")

    # Trace each chain and write its length and output polarity
    broken = 0
    clocks = {}
    rows = []
    for chain in range(chains):
        result = trace(module, drivers, chain, clocks)
        polarity = result["inverters"] % 2
        clock_list = ",".join(sorted(result["clocks"])) or "none"
        line = (f"chain {chain}: {result['flops']} flops (latches {result['latches']}, "
                f"inverters {result['inverters'] - result['flops']}, buffers {result['buffers']}), "
                f"clock {clock_list}, output {'inverted' if polarity else 'true'}")
        problems = []
        if result["fault"]:
            problems.append(f"stops at {result['fault']} after {result['flops']} flops")
        elif result["start"] != chain:
            problems.append(f"starts at scan_in[{result['start']}]")
        if result["flops"] == 0:
            problems.append("holds no flop")
        if len(result["clocks"]) > 1:
            problems.append("mixes clocks")
        if problems:
            broken += 1
            print(f"{line}, BROKEN: {'; '.join(problems)}")
        else:
            print(line)
        rows.append((result["flops"], polarity))

    with open(args.out, "w") as handle:
        for flops, polarity in rows:
            handle.write(f"{flops:08x}\n{polarity:08x}\n")
    if broken:
        print(f"FAIL: {broken} of {chains} chains are broken in the netlist")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
