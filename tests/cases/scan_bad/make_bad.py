#!/usr/bin/env python3
# Broken scan netlist generator

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def parse(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        kind, name, body = match.groups()
        if kind in ("module", "input", "output", "wire"):
            continue
        instances[name] = (kind, {pin: net.strip() for pin, net in PIN.findall(body)}, match.span(3))
    return instances


def chain_tail(instances, chain):
    """Walk back from scan_out[chain] to the last scan flop of the chain."""
    drivers = {}
    for name, (kind, pins, _) in instances.items():
        for pin in ("Y", "Q", "QN"):
            if pin in pins:
                drivers[pins[pin]] = name
    net = f"scan_out[{chain}]"
    for _ in range(1000):
        name = drivers.get(net)
        if name is None:
            break
        kind, pins, _ = instances[name]
        if kind.startswith("SDFH"):
            return name
        net = pins.get("A") or pins.get("D")
    sys.exit(f"no scan flop found behind scan_out[{chain}]")


def rewire(text, instances, name, net):
    """Return text with the SI pin of one instance moved to another net."""
    start, end = instances[name][2]
    connection = f".SI({net} )" if net.startswith("\\") else f".SI({net})"
    body = re.sub(r"\.SI\s*\((\\\S+\s|[^)]*)\)", lambda match: connection, text[start:end])
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--fault", choices=["cut", "cross"], required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    instances = parse(text)
    first = chain_tail(instances, 1)
    second = chain_tail(instances, 2)

    # Plant the fault at the last flops of chains 1 and 2
    # cut leaves the SI of chain 1's last flop on a net that nothing drives. cross exchanges the SI
    # nets of both last flops, so each scan_out carries the other chain's stream.
    if args.fault == "cut":
        text = rewire(text, instances, first, "scan_cut_net")
        text = re.sub(r"(\n\s*wire )", r"\n wire scan_cut_net;\1", text, count=1)
        print(f"cut: SI of {first} left undriven")
    else:
        net_first = instances[first][1]["SI"]
        net_second = instances[second][1]["SI"]
        ordered = sorted([(first, net_second), (second, net_first)], key=lambda item: -instances[item[0]][2][0])
        for name, net in ordered:
            text = rewire(text, instances, name, net)
        print(f"cross: SI of {first} and {second} exchanged")

    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
