#!/usr/bin/env python3
# Changed nets' wiring spliced into the patched DEF

import argparse
import pathlib
import sys

from def_wiring import Geometry, ParseError, Section, Technology, read_nets
from eco_hold_nets import ALLOWED_LAYERS, read_net_list


def without_special(tokens):
    """A PINS statement's tokens less '+ SPECIAL', which a held net's pin gains."""
    result = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] == "SPECIAL":
            index += 2
            continue
        result.append(tokens[index])
        index += 1
    return result


def compare_statements(name, patched_text, routed_text, normalize=lambda tokens: tokens):
    patched = Section(patched_text, name).by_name()
    routed = Section(routed_text, name).by_name()
    problems = []
    for key in sorted(patched.keys() ^ routed.keys()):
        side = "patched" if key in patched else "routed"
        problems.append(f"{name} {key} is only in the {side} DEF")
    for key in patched.keys() & routed.keys():
        if normalize(patched[key]["tokens"]) != normalize(routed[key]["tokens"]):
            problems.append(f"{name} {key} differs")
    return problems


def wiring_text(net):
    lines = []
    for status, paths in net.wiring:
        for index, path in enumerate(paths):
            lead = f"+ {status}" if index == 0 else "  NEW"
            lines.append(f"      {lead} {' '.join(path)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Copy the changed nets' wiring into the patched DEF")
    parser.add_argument("--patched", required=True, help="patched DEF")
    parser.add_argument("--routed", required=True, help="routed scratch DEF")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--allowed-layers", default=ALLOWED_LAYERS,
                        help="layers, cuts included, that the new wiring may use")
    parser.add_argument("--out", required=True, help="routed DEF")
    args = parser.parse_args()

    print(f"eco_splice: reading {args.patched} and {args.routed}", flush=True)
    patched_text = pathlib.Path(args.patched).read_text()
    routed_text = pathlib.Path(args.routed).read_text()
    changed = read_net_list(args.nets)
    technology = Technology(args.tech_lef)
    geometry = Geometry(technology, routed_text)
    allowed = set(args.allowed_layers.split())
    problems = []

    # Cells and ports must come out of routing as they went in
    problems += compare_statements("COMPONENTS", patched_text, routed_text)
    problems += compare_statements("PINS", patched_text, routed_text, without_special)

    # Every held net must still be special, and the router may wire no other net
    patched_section, patched_nets = read_nets(patched_text)
    patched_by_name = {net.name: net for net in patched_nets}
    routed_section, routed_nets = read_nets(routed_text)
    routed_by_name = {net.name: net for net in routed_nets}
    routed_special = Section(routed_text, "SPECIALNETS").by_name()
    for net in patched_nets:
        if net.name in changed:
            continue
        if net.wiring and net.name not in routed_special:
            problems.append(f"held net {net.name} is not a special net of the routed DEF")
    branched = {name for name in changed if f"{name}__branch" in routed_by_name}
    for net in routed_nets:
        if net.wiring and net.name not in changed and \
                not (net.name.endswith("__branch") and net.name[:-len("__branch")] in branched):
            problems.append(f"the router wired net {net.name}, which is not listed")

    # Take each changed net's new wiring
    new_text = {}
    new_wiring = {}
    for name in changed:
        if name in branched:
            # A net that kept its wiring takes its branch's wiring beside it
            old, branch = patched_by_name[name], routed_by_name[f"{name}__branch"]
            if name not in routed_special:
                problems.append(f"changed net {name} kept no wiring beside its branch")
                continue
            if not branch.wiring:
                problems.append(f"the branch of net {name} has no wiring in the routed DEF")
                continue
            outside = sorted(geometry.layers(branch) - allowed)
            if outside:
                problems.append(f"the branch of net {name} is routed on {' '.join(outside)}")
            new_text[name] = "\n".join(old.header() + wiring_text(old) + wiring_text(branch)) + " ;\n"
            new_wiring[name] = old.wiring + branch.wiring
            continue
        if name not in patched_by_name or name not in routed_by_name:
            problems.append(f"changed net {name} is missing from the patched or the routed DEF")
            continue
        old, new = patched_by_name[name], routed_by_name[name]
        if sorted(old.connections) != sorted(new.connections) or old.attributes != new.attributes:
            problems.append(f"changed net {name}: its pins or attributes differ after routing")
            continue
        if not new.wiring and len(new.connections) > 1:
            problems.append(f"changed net {name} has no wiring in the routed DEF")
            continue
        outside = sorted(geometry.layers(new) - allowed)
        if outside:
            problems.append(f"changed net {name} is routed on {' '.join(outside)}")
        new_text[name] = "\n".join(old.header() + wiring_text(new)) + " ;\n"
        new_wiring[name] = new.wiring

    if problems:
        for line in problems[:50]:
            print(f"FAIL {line}")
        print(f"eco_splice: {len(problems)} problems, nothing written")
        return 1

    # Replace the changed nets' statements and leave every other byte as it was
    body = patched_text[patched_section.body_start:patched_section.body_end]
    pieces = []
    position = 0
    for net in patched_nets:
        if net.name not in new_text:
            continue
        start = body.index(net.text, position)
        pieces.append(body[position:start])
        pieces.append(new_text[net.name])
        position = start + len(net.text)
    pieces.append(body[position:])
    spliced = patched_text[:patched_section.body_start] + "".join(pieces) + patched_text[patched_section.body_end:]

    # Check the result against the patched DEF
    result_section, result_nets = read_nets(spliced)
    outside_before = patched_text[:patched_section.span[0]] + patched_text[patched_section.span[1]:]
    outside_after = spliced[:result_section.span[0]] + spliced[result_section.span[1]:]
    if outside_before != outside_after or result_section.count != patched_section.count:
        problems.append("text outside the NETS statements changed")
    for before, after in zip(patched_nets, result_nets):
        if before.name != after.name:
            problems.append(f"net order changed at {before.name}")
        elif before.name in changed:
            if sorted(after.connections) != sorted(before.connections) or after.wiring != new_wiring[after.name]:
                problems.append(f"changed net {after.name} did not take its new wiring")
        elif before.text != after.text:
            problems.append(f"net {before.name} changed")
    if len(result_nets) != len(patched_nets):
        problems.append("the count of nets changed")
    if problems:
        for line in problems[:50]:
            print(f"FAIL {line}")
        print(f"eco_splice: {len(problems)} problems in the spliced DEF, nothing written")
        return 1

    pathlib.Path(args.out).write_text(spliced)
    paths = sum(len(paths) for name in changed for _, paths in new_wiring[name])
    print(f"eco_splice: {len(changed)} changed nets took {paths} paths, every other statement as it was")
    print(f"eco_splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, ValueError, IndexError, OSError) as error:
        print(f"FAIL eco_splice: {error}")
        sys.exit(1)
