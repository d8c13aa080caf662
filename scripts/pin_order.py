#!/usr/bin/env python3
"""Pin order of gdr_top."""

import argparse
import csv
import pathlib
import sys

SECTORS = 4

# Each entry is (edge, port, width). Buses go bit 0 first. The south edge is
# listed from west to east and the west edge from south to north.
PINS = []

for sector in range(SECTORS):
    PINS += [
        ("south", f"fit{sector}_data", 64),
        ("south", f"fit{sector}_valid", 1),
        ("south", f"fit{sector}_eoe", 1),
    ]

PINS += [
    ("south", "out_data", 64),
    ("south", "out_sector", 2),
    ("south", "out_event", 8),
    ("south", "out_last", 1),
    ("south", "out_valid", 1),
    ("south", "out_ready", 1),
]

PINS += [
    ("west", "s_axi_awaddr", 8),
    ("west", "s_axi_awvalid", 1),
    ("west", "s_axi_awready", 1),
    ("west", "s_axi_wdata", 32),
    ("west", "s_axi_wstrb", 4),
    ("west", "s_axi_wvalid", 1),
    ("west", "s_axi_wready", 1),
    ("west", "s_axi_bresp", 2),
    ("west", "s_axi_bvalid", 1),
    ("west", "s_axi_bready", 1),
    ("west", "s_axi_araddr", 8),
    ("west", "s_axi_arvalid", 1),
    ("west", "s_axi_arready", 1),
    ("west", "s_axi_rdata", 32),
    ("west", "s_axi_rresp", 2),
    ("west", "s_axi_rvalid", 1),
    ("west", "s_axi_rready", 1),
    ("west", "clk", 1),
    ("west", "rst_n", 1),
    ("west", "s_axi_aresetn", 1),
    ("west", "reg_clk_out", 1),
    ("west", "scan_en", 1),
    ("west", "test_mode", 1),
    ("west", "scan_in", 8),
    ("west", "scan_out", 8),
]


def rows():
    """Yield (edge, index, port, bit) with one running index for each edge."""
    index = {}
    for edge, port, width in PINS:
        for bit in range(width):
            position = index.get(edge, 0)
            index[edge] = position + 1
            yield edge, position, port, bit if width > 1 else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--output", default=root / "doc" / "pin_order.csv", type=pathlib.Path)
    arguments = parser.parse_args()

    table = list(rows())
    names = [(port, bit) for _, _, port, bit in table]
    if len(names) != len(set(names)):
        sys.exit("pin_order: a port is listed twice")

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.output, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(["edge", "index", "port", "bit"])
        writer.writerows(table)

    for edge in ("south", "west"):
        count = sum(1 for row in table if row[0] == edge)
        print(f"pin_order: {count} pins on the {edge} edge")
    print(f"pin_order: wrote {arguments.output}")


if __name__ == "__main__":
    main()
