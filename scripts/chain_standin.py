#!/usr/bin/env python3
"""Stand-in LEF and Liberty of gdr_chain."""

import argparse
import pathlib

# Ports in their order along the south edge, west to east. The input bus is
# at the west end, the output bus at the east end and the clock in the middle.
WEST_PORTS = [("in_data", 64), ("in_valid", 1), ("in_eoe", 1), ("threshold", 3),
              ("stall", 1), ("rst_n", 1), ("scan_en", 1), ("scan_in", 2)]
EAST_PORTS = [("scan_out", 2), ("overflow", 1), ("kept_last", 1), ("kept_valid", 1),
              ("kept_data", 64)]
INPUTS = {"in_data", "in_valid", "in_eoe", "threshold", "stall", "rst_n", "scan_en",
          "scan_in", "clk"}


def bits(ports):
    for name, width in ports:
        for bit in range(width):
            yield f"{name}[{bit}]" if width > 1 else name, name


def pin(name, base, x):
    direction = "INPUT" if base in INPUTS else "OUTPUT"
    use = "CLOCK" if name == "clk" else "SIGNAL"
    return (f"  PIN {name}\n    DIRECTION {direction} ;\n    USE {use} ;\n"
            f"    PORT\n      LAYER met2 ;\n        RECT {x - 0.07:.3f} 0.000 {x + 0.07:.3f} 1.000 ;\n"
            f"    END\n  END {name}\n")


def liberty(width, height):
    """A timing-free Liberty cell with the partition's pins, for synthesis of the top."""
    text = ["library (gdr_chain_standin) {\n",
            "  delay_model : table_lookup ;\n  time_unit : \"1ns\" ;\n  voltage_unit : \"1V\" ;\n",
            "  current_unit : \"1mA\" ;\n  capacitive_load_unit (1, pf) ;\n",
            "  nom_voltage : 1.6 ;\n  nom_temperature : 100 ;\n  nom_process : 1 ;\n"]
    widths = sorted({width for _, width in WEST_PORTS + EAST_PORTS if width > 1})
    for size in widths:
        text.append(f"  type (bus{size}) {{\n    base_type : array ;\n    data_type : bit ;\n"
                    f"    bit_width : {size} ;\n    bit_from : {size - 1} ;\n    bit_to : 0 ;\n"
                    f"    downto : true ;\n  }}\n")
    text.append(f"  cell (gdr_chain) {{\n    area : {width * height:.1f} ;\n    dont_touch : true ;\n")
    text.append("    pin (clk) {\n      direction : input ;\n      clock : true ;\n"
                "      capacitance : 0.005 ;\n    }\n")
    for name, size in WEST_PORTS + EAST_PORTS:
        direction = "input" if name in INPUTS else "output"
        load = "      capacitance : 0.005 ;\n" if direction == "input" else ""
        if size > 1:
            text.append(f"    bus ({name}) {{\n      bus_type : bus{size} ;\n"
                        f"      direction : {direction} ;\n{load}    }}\n")
        else:
            text.append(f"    pin ({name}) {{\n      direction : {direction} ;\n{load}    }}\n")
    text.append("  }\n}\n")
    return "".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    # The defaults are the plan's partition outline for a depth of 32.
    parser.add_argument("--width", type=float, default=337.0)
    parser.add_argument("--height", type=float, default=1010.0)
    parser.add_argument("--lef", type=pathlib.Path, required=True)
    parser.add_argument("--lib", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    width = round(arguments.width / 0.46) * 0.46
    height = round(arguments.height / 2.72) * 2.72
    pitch = 0.92

    text = ["VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n",
            "MACRO gdr_chain\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n",
            f"  SIZE {width:.3f} BY {height:.3f} ;\n"]
    x = 10 * pitch + 0.46
    for name, base in bits(WEST_PORTS):
        text.append(pin(name, base, x))
        x += pitch
    text.append(pin("clk", "clk", round(width / 2 / pitch) * pitch + 0.46))
    east = list(bits(EAST_PORTS))
    x = width - 10 * pitch - 0.46 - (len(east) - 1) * pitch
    for name, base in east:
        text.append(pin(name, base, x))
        x += pitch

    # supply stripes on met4, as the partition's grid will have them
    for net, use, offset in (("VPWR", "POWER", 20.0), ("VGND", "GROUND", 48.0)):
        text.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n")
        stripe = offset
        while stripe + 1.6 < width - 10:
            text.append(f"      LAYER met4 ;\n        RECT {stripe:.3f} 5.000 {stripe + 1.6:.3f} {height - 5:.3f} ;\n")
            stripe += 56.0
        text.append(f"    END\n  END {net}\n")

    text.append("  OBS\n")
    for layer in ("li1", "met1", "met2", "met3"):
        text.append(f"    LAYER {layer} ;\n      RECT 0.000 2.000 {width:.3f} {height:.3f} ;\n")
    text.append(f"    LAYER met4 ;\n      RECT 0.000 0.000 {width:.3f} {height:.3f} ;\n")
    text.append("  END\nEND gdr_chain\n\nEND LIBRARY\n")

    arguments.lef.parent.mkdir(parents=True, exist_ok=True)
    arguments.lef.write_text("".join(text))
    print(f"chain_standin: {width:.2f} x {height:.2f} um, wrote {arguments.lef}")
    arguments.lib.parent.mkdir(parents=True, exist_ok=True)
    arguments.lib.write_text(liberty(width, height))
    print(f"chain_standin: wrote {arguments.lib}")


if __name__ == "__main__":
    main()
