#!/usr/bin/env python3
# Small signoff run folders for the IR total check

import json
import sys
from pathlib import Path

SUPPLY = 0.7

# Tile nodes: instance, x, y, drop in mV
TILE_NODES = [
    ("u_window.u_near.u_macro", 4.18, 52.704, 3.2),
    (r"u_center_delay.g_macro\[2\].u_sram.u_macro", 67.1, 86.304, 4.8),
    ("FILLER_388_1316", 71.118, 107.19, 0.2),
    (r"g_previous\[7\].u_previous.data_reg", 30.5, 40.1, 1.1),
]

# Top nodes: instance, x, y, drop in mV on VDD, drop in mV on VSS
TOP_NODES = [
    (r"g_tile\[0\].u_tile", 105.192, 66.963, 9.0, 8.8),
    (r"g_tile\[1\].u_tile", 186.84, 66.963, 11.0, 10.7),
    (r"g_tile\[2\].u_tile", 268.488, 66.963, 12.0, 11.9),
    (r"g_tile\[3\].u_tile", 350.136, 66.963, 10.5, 10.1),
    (r"u_injection_unit.g_buffer\[0\].u_buffer.u_macro", 8.36, 23.16, 14.0, 13.5),
    ("u_output_stage.out_data_reg", 395.0, 60.0, 15.5, 15.0),
]


def voltage(net, drop_mv):
    return SUPPLY - drop_mv / 1000.0 if net == "VDD" else drop_mv / 1000.0


def write_run(folder, nodes, nets, limit_pct, stale_mv=0.0):
    (folder / "ir").mkdir(parents=True, exist_ok=True)
    items = []
    worst = 0.0
    for net, drops in nets.items():
        lines = ["Instance,Terminal,Layer,X location,Y location,Voltage"]
        for (instance, x, y), drop_mv in zip(nodes, drops):
            lines.append(f"{instance},{net},M1,{x:.4f},{y:.4f},{voltage(net, drop_mv):.6f}")
        (folder / "ir" / f"{net}.voltage.csv").write_text("\n".join(lines) + "\n")
        top = max(range(len(drops)), key=lambda index: drops[index])
        drop_mv = drops[top] + stale_mv
        percent = 100.0 * drop_mv / (SUPPLY * 1000.0)
        worst = max(worst, drop_mv)
        instance, x, y = nodes[top]
        items.append({"name": f"drop/{net}", "status": "pass" if percent <= limit_pct else "fail",
                      "text": f"{percent:.5g} % (at most {limit_pct:g}), {drop_mv:.2f} mV at "
                              f"{instance.replace(chr(92), '')} ({x:g}, {y:g})"})
    status = "pass" if all(item["status"] == "pass" for item in items) else "fail"
    report = {"name": folder.name, "verdict": status.upper(), "figures": {
        "ir_drop_mv": {"value": worst}, "ir_drop_pct": {"value": 100.0 * worst / (SUPPLY * 1000.0)}},
        "checks": {"ir": {"status": status, "items": items, "figures": {}, "notes": []}}}
    (folder / "report.json").write_text(json.dumps(report, indent=1) + "\n")
    print(f"wrote {folder}")


def make_case(root, name, top_changes=None, drop_net=None, stale_mv=0.0):
    tile_nodes = [node[:3] for node in TILE_NODES]
    tile_drops = [node[3] for node in TILE_NODES]
    write_run(root / name / "prop_tile", tile_nodes, {"VDD": tile_drops, "VSS": [d * 0.98 for d in tile_drops]}, 0.5)

    top = [list(node) for node in TOP_NODES]
    for index, changes in (top_changes or {}).items():
        if changes is None:
            top[index] = None
        else:
            top[index][3:5] = changes
    top = [node for node in top if node is not None]
    nets = {"VDD": [node[3] for node in top], "VSS": [node[4] for node in top]}
    if drop_net:
        del nets[drop_net]
    write_run(root / name / "prop_cluster", [tuple(node[:3]) for node in top], nets, 2.5, stale_mv)


def main():
    root = Path(sys.argv[1]) if len(sys.argv) > 1 else Path("build/ci/ir_total")

    # Make a case within 3% on both nets
    make_case(root, "pass")

    # Raise the top's drop at tile 2 to 17 mV on VDD, 21.8 mV with the tile's
    make_case(root, "over", top_changes={2: (17.0, 11.9)})

    # Leave the top's VSS file out
    make_case(root, "missing_net", drop_net="VSS")

    # Leave tile 3 out of the top's files
    make_case(root, "missing_tile", top_changes={3: None})

    # Print a top figure that its voltage files do not give
    make_case(root, "stale", stale_mv=0.5)


if __name__ == "__main__":
    main()
