#!/usr/bin/env python3
"""One register of a cell session moved"""

import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: moved_register.py SOURCE TARGET INSTANCE DX_UM (a copy of instances.tsv)")
    source, target, instance, step = sys.argv[1:]
    with open(source) as stream:
        lines = stream.read().splitlines()
    header = lines[0].split("\t")
    name_column, function_column, x_column = (header.index(name) for name in ("instance", "function", "x_um"))

    # Shift the register's centre east, keeping every other line as it was
    found = 0
    for index, line in enumerate(lines[1:], start=1):
        fields = line.split("\t")
        if fields[name_column].replace("\\", "") != instance:
            continue
        if fields[function_column] not in ("flop", "latch"):
            sys.exit(f"moved register: {instance} is a {fields[function_column]}, not a register")
        before = float(fields[x_column])
        fields[x_column] = f"{before + float(step):.3f}"
        lines[index] = "\t".join(fields)
        found += 1
    if found != 1:
        sys.exit(f"moved register: {source} holds {instance} {found} times")

    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"moved register: {instance} from x {before:.3f} to {before + float(step):.3f} um in {target}")


if __name__ == "__main__":
    main()
