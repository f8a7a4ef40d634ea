#!/usr/bin/env python3
# Total static IR drop of tile and top

import argparse
import csv
import json
import re
import sys
from pathlib import Path


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Add the tile's worst static drop to the top's drop at each tile, per supply net.")
    parser.add_argument("--tile", required=True, type=Path, help="signoff run folder of the tile")
    parser.add_argument("--top", required=True, type=Path, help="signoff run folder of the top")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--limit", type=float, default=3.0, help="allowed total drop in percent of the supply")
    parser.add_argument("--power", nargs="+", default=["VDD"], help="power nets")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground nets")
    parser.add_argument("--tile-instances", default=r"g_tile\[\d+\]\.u_tile",
                        help="regular expression for the tile instances of the top")
    parser.add_argument("--tile-count", type=int, default=4, help="number of tile instances in the top")
    return parser.parse_args()


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        raise InputError(f"missing {path}")
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError):
        raise InputError(f"{path} holds no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise InputError(f"the ir check in {path} did not run ({check.get('status')})")
    return report, check


def read_voltages(folder, net):
    path = folder / "ir" / f"{net}.voltage.csv"
    if not path.is_file():
        raise InputError(f"missing {path}")
    rows = []
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                rows.append((row["Instance"].replace("\\", ""), float(row["Voltage"]),
                             float(row["X location"]), float(row["Y location"])))
            except (KeyError, TypeError, ValueError):
                raise InputError(f"{path} line {reader.line_num} is not an instance voltage")
    if not rows:
        raise InputError(f"{path} holds no voltage")
    return rows


# Measure the drop of a node in volts, below the supply on a power net and above 0 on a ground net
def drop(voltage, net, arguments):
    return arguments.supply - voltage if net in arguments.power else voltage


# Compare the worst drop of a voltage file with the figure that signoff printed for the net
def check_against_report(folder, check, net, worst_mv):
    for item in check.get("items", []):
        if item.get("name") == f"drop/{net}":
            match = re.search(r"([-\d.]+) mV", item.get("text", ""))
            # The report rounds the figure, to 0.1 mV on a large drop, so allow half its last digit
            decimals = len(match.group(1).partition(".")[2]) if match else 0
            if match and abs(float(match.group(1)) - worst_mv) > 0.5 * 10 ** -decimals + 1e-9:
                raise InputError(f"{folder}: ir/{net}.voltage.csv gives {worst_mv:.3f} mV, "
                                 f"report.json {match.group(1)} mV")
            return
    raise InputError(f"{folder}/report.json has no drop/{net} item")


def main():
    arguments = parse_arguments()
    limit_mv = arguments.limit / 100.0 * arguments.supply * 1000.0
    tile_pattern = re.compile(arguments.tile_instances + "$")
    print(f"adding the drops of {arguments.tile} and {arguments.top}, "
          f"limit {arguments.limit:g}% of {arguments.supply:g} V ({limit_mv:.2f} mV)")

    failed = 0
    try:
        _, tile_check = read_report(arguments.tile)
        _, top_check = read_report(arguments.top)
    except InputError as error:
        print(f"FAIL inputs: {error}")
        return 1

    for net in arguments.power + arguments.ground:
        try:
            # Find the tile's worst node
            tile_rows = read_voltages(arguments.tile, net)
            tile_worst = max(tile_rows, key=lambda row: drop(row[1], net, arguments))
            tile_mv = drop(tile_worst[1], net, arguments) * 1000.0
            check_against_report(arguments.tile, tile_check, net, tile_mv)

            # Find the top's drop at each tile
            # The voltage file holds one node per instance supply terminal, so the row of the tile
            # instance is the node where the tile's current enters the top's grid. The tile's own run
            # feeds the tile over its pins at the ideal supply, so its drop adds at that node. The
            # node stands for all of the tile's pin shapes together, and one pin can sit a little
            # lower. Taking every node inside the tile's outline would find only the same row,
            # because no top cell stands over a tile.
            top_rows = read_voltages(arguments.top, net)
            top_worst = max(top_rows, key=lambda row: drop(row[1], net, arguments))
            check_against_report(arguments.top, top_check, net, drop(top_worst[1], net, arguments) * 1000.0)
            at_tiles = {}
            for instance, voltage, _, _ in top_rows:
                if tile_pattern.match(instance):
                    at_tiles[instance] = max(at_tiles.get(instance, 0.0), drop(voltage, net, arguments) * 1000.0)
            if len(at_tiles) != arguments.tile_count:
                raise InputError(f"{arguments.top}/ir/{net}.voltage.csv has {len(at_tiles)} tile instances "
                                 f"matching {arguments.tile_instances}, expected {arguments.tile_count}")
        except InputError as error:
            print(f"FAIL ir/{net}: {error}")
            failed += 1
            continue

        # Add the drops tile by tile
        print(f"{net}: tile worst {tile_mv:.3f} mV at {tile_worst[0]} ({tile_worst[2]:.3f}, {tile_worst[3]:.3f})")
        for instance in sorted(at_tiles):
            print(f"  {instance}: top {at_tiles[instance]:.3f} mV, total {tile_mv + at_tiles[instance]:.3f} mV")
        worst_tile = max(at_tiles, key=at_tiles.get)
        total_mv = tile_mv + at_tiles[worst_tile]
        total_pct = 100.0 * total_mv / (arguments.supply * 1000.0)
        status = "PASS" if total_mv <= limit_mv else "FAIL"
        if status == "FAIL":
            failed += 1
        print(f"{status} ir/{net}: {total_mv:.3f} mV, {total_pct:.3f}% at {worst_tile} "
              f"({tile_mv:.3f} mV in the tile and {at_tiles[worst_tile]:.3f} mV at the top, "
              f"at most {arguments.limit:g}%)")

    nets = len(arguments.power) + len(arguments.ground)
    print(f"{nets - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
