#!/usr/bin/env python3
"""Map the cells of a metal-only change onto free spare cells, and check a mapping.

The problem is a JSON file that the top's metal-change stage writes from the
routed base:

  limit    farthest source or load of a cell, in um
  drive    for each cell kind, the most wire (um, Manhattan, summed over the
           loads) that its output may drive
  cells    [{name, kind, pins: [[pin, net, "in"|"out"]]}]
  fixed    {net: [[x, y], ...]}: the driver of a net of the base, and the cells
           whose pin the change moves onto the net
  spares   [{name, kind, x, y, group}]: the free spare cells; cells of one
           group share a cost that is paid once however many are used (a
           spare gate that clocks every flop behind it once it is opened)

Without --assignment the mapping is searched: a greedy start, then annealing
with a fixed seed, so that a run repeats exactly. With --assignment a given
mapping is only checked. Either way the mapping is reported and the script
fails where a cell lies over the limit from a source or load or drives more
wire than its kind may.
"""

import argparse
import json
import math
import random
import sys

# Penalties, largest first: a cell over the distance limit, a net over its
# driver's wire, each group opened, then the sum of squared distances that
# keeps wires short and the square of each net's share of its driver's wire,
# which keeps a weak driver's net the shortest
OVER_LIMIT = 1e6
OVER_DRIVE = 1e4
OPEN_GROUP = 1e3
SQUARED = 1e-2
DRIVE_SHARE = 1e2


def euclid(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Problem:
    def __init__(self, data):
        self.limit = float(data["limit"])
        self.drive = {kind: float(um) for kind, um in data["drive"].items()}
        self.cells = data["cells"]
        self.fixed = {net: [tuple(p) for p in points] for net, points in data["fixed"].items()}
        self.spares = {s["name"]: s for s in data["spares"]}
        self.names = [c["name"] for c in self.cells]
        self.kind = {c["name"]: c["kind"] for c in self.cells}
        for cell in self.cells:
            if cell["kind"] not in self.drive:
                raise ValueError(f"no drive limit for kind {cell['kind']} of {cell['name']}")
        # Which cells use each net, and with which direction
        self.users = {}
        for cell in self.cells:
            for pin, net, direction in cell["pins"]:
                self.users.setdefault(net, []).append((cell["name"], direction))
        for net, users in self.users.items():
            drivers = [name for name, direction in users if direction == "out"]
            if len(drivers) > 1:
                raise ValueError(f"net {net} has {len(drivers)} drivers in the change")
        # Cells that share a net, whose figures change when a cell moves
        self.neighbours = {}
        for cell in self.cells:
            names = {cell["name"]}
            for pin, net, direction in cell["pins"]:
                names.update(name for name, _ in self.users[net])
            self.neighbours[cell["name"]] = sorted(names)
        by_kind = {}
        for name in sorted(self.spares):
            by_kind.setdefault(self.spares[name]["kind"], []).append(name)
        self.by_kind = by_kind

    def position(self, spare):
        s = self.spares[spare]
        return (float(s["x"]), float(s["y"]))

    def points(self, cell, where):
        """Other ends of each of a cell's nets: fixed points and the other cells"""
        result = []
        for pin, net, direction in cell["pins"]:
            result.extend(self.fixed.get(net, []))
            result.extend(where[name] for name, _ in self.users[net] if name != cell["name"])
        return result

    def loads(self, cell, where):
        """Wire that a cell's output drives: Manhattan distance to each load, summed"""
        total = 0.0
        for pin, net, direction in cell["pins"]:
            if direction != "out":
                continue
            here = where[cell["name"]]
            ends = [where[name] for name, d in self.users[net] if name != cell["name"]]
            # A net of the base that the change drives goes on to its moved pins
            ends.extend(self.fixed.get(net, []))
            total += sum(manhattan(here, end) for end in ends)
        return total

    def figures(self, cell, where):
        points = self.points(cell, where)
        far = max((euclid(where[cell["name"]], p) for p in points), default=0.0)
        return far, self.loads(cell, where), points

    def cost_of(self, name, where):
        cell = self.cell(name)
        far, wire, points = self.figures(cell, where)
        cost = SQUARED * sum(euclid(where[name], p) ** 2 for p in points)
        if far > self.limit:
            cost += OVER_LIMIT * (1 + far - self.limit)
        allowed = self.drive[cell["kind"]]
        cost += DRIVE_SHARE * (wire / allowed) ** 2
        if wire > allowed:
            cost += OVER_DRIVE * (1 + wire - allowed)
        return cost

    def cell(self, name):
        return self.cells[self.names.index(name)]

    def groups(self, assign):
        """Groups that a mapping opens"""
        return sorted({self.spares[s]["group"] for s in assign.values()
                       if s in self.spares and "group" in self.spares[s]})

    def group_cost(self, assign):
        return OPEN_GROUP * len(self.groups(assign))


def search(problem, seed, restarts, steps):
    """Greedy start, then annealing over moves to a free spare and swaps"""
    rng = random.Random(seed)
    if any(problem.kind[n] not in problem.by_kind for n in problem.names):
        missing = sorted({problem.kind[n] for n in problem.names} - set(problem.by_kind))
        raise SystemExit(f"eco map: no free spare of kind {' '.join(missing)}")
    for kind in sorted(set(problem.kind.values())):
        wanted = sum(1 for n in problem.names if problem.kind[n] == kind)
        if wanted > len(problem.by_kind[kind]):
            raise SystemExit(f"eco map: {wanted} cells of kind {kind}, {len(problem.by_kind[kind])} free spares")
    # Greedy: cells with fixed points first, each onto the free spare nearest
    # the cells and points placed so far
    best_assign, best_cost = None, None
    for restart in range(restarts):
        assign = {}
        used = set()
        pending = list(problem.names)
        if restart:
            rng.shuffle(pending)
        placed = {}
        while pending:
            # The next cell is the one with the most ends already placed
            def known(n):
                cell = problem.cell(n)
                count = 0
                for pin, net, direction in cell["pins"]:
                    count += len(problem.fixed.get(net, []))
                    count += sum(1 for u, _ in problem.users[net] if u in placed and u != n)
                return count
            pending.sort(key=lambda n: -known(n))
            name = pending.pop(0)
            cell = problem.cell(name)
            ends = []
            for pin, net, direction in cell["pins"]:
                ends.extend(problem.fixed.get(net, []))
                ends.extend(placed[u] for u, _ in problem.users[net] if u in placed and u != name)
            free = [s for s in problem.by_kind[cell["kind"]] if s not in used]
            if ends:
                pick = min(free, key=lambda s: (sum(euclid(problem.position(s), e) ** 2 for e in ends), s))
            else:
                pick = rng.choice(free)
            assign[name] = pick
            used.add(pick)
            placed[name] = problem.position(pick)
        where = {n: problem.position(s) for n, s in assign.items()}
        costs = {n: problem.cost_of(n, where) for n in problem.names}
        group_cost = problem.group_cost(assign)
        total = sum(costs.values()) + group_cost
        temperature = max(total / len(problem.names), 1.0)
        cooling = (1e-3 / temperature) ** (1.0 / steps) if temperature > 1e-3 else 1.0
        run_best = (total, dict(assign))
        for step in range(steps):
            name = problem.names[rng.randrange(len(problem.names))]
            kind = problem.kind[name]
            if rng.random() < 0.5:
                free = [s for s in problem.by_kind[kind] if s not in used]
                if not free:
                    continue
                other = None
                target = free[rng.randrange(len(free))]
            else:
                same = [n for n in problem.names if problem.kind[n] == kind and n != name]
                if not same:
                    continue
                other = same[rng.randrange(len(same))]
                target = assign[other]
            touched = set(problem.neighbours[name])
            if other:
                touched.update(problem.neighbours[other])
            before = sum(costs[n] for n in touched)
            old = assign[name]
            assign[name] = target
            where[name] = problem.position(target)
            if other:
                assign[other] = old
                where[other] = problem.position(old)
            after = {n: problem.cost_of(n, where) for n in touched}
            new_group_cost = problem.group_cost(assign) if other is None else group_cost
            delta = sum(after.values()) - before + new_group_cost - group_cost
            if delta <= 0 or rng.random() < math.exp(-delta / temperature):
                costs.update(after)
                group_cost = new_group_cost
                total += delta
                if not other:
                    used.discard(old)
                    used.add(target)
                if total < run_best[0] - 1e-9:
                    run_best = (total, dict(assign))
            else:
                assign[name] = old
                where[name] = problem.position(old)
                if other:
                    assign[other] = target
                    where[other] = problem.position(target)
            temperature *= cooling
        if best_cost is None or run_best[0] < best_cost - 1e-9:
            best_cost, best_assign = run_best
    return best_assign


def check(problem, assign):
    """Report a mapping and list what breaks the limits"""
    faults = []
    for name in problem.names:
        if name not in assign:
            faults.append(f"{name} is not mapped")
    for name, spare in assign.items():
        if name not in problem.kind:
            faults.append(f"{name} is no cell of the change")
        elif spare not in problem.spares:
            faults.append(f"{name} is on {spare}, which is no free spare")
        elif problem.spares[spare]["kind"] != problem.kind[name]:
            faults.append(f"{name}, of kind {problem.kind[name]}, is on {spare}, of kind {problem.spares[spare]['kind']}")
    taken = {}
    for name, spare in assign.items():
        taken.setdefault(spare, []).append(name)
    for spare, names in taken.items():
        if len(names) > 1:
            faults.append(f"{spare} takes {' and '.join(sorted(names))}")
    if faults:
        return [], faults
    where = {n: problem.position(s) for n, s in assign.items()}
    lines = []
    for cell in problem.cells:
        name = cell["name"]
        far, wire, _ = problem.figures(cell, where)
        allowed = problem.drive[cell["kind"]]
        lines.append(f"{name:<20} {cell['kind']:<6} {assign[name]:<22} {far:7.1f} um {wire:7.1f} um of {allowed:.0f}")
        if far > problem.limit:
            faults.append(f"{name} on {assign[name]} lies {far:.1f} um from a source or load (limit {problem.limit:.0f} um)")
        if wire > allowed:
            faults.append(f"{name} on {assign[name]} drives {wire:.1f} um of wire (limit {allowed:.0f} um for {cell['kind']})")
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("problem", help="problem JSON written by the metal-change stage")
    parser.add_argument("--assignment", help="check this mapping (cell spare, one a line) instead of searching one")
    parser.add_argument("--out", required=True, help="mapping written here, cell and spare one a line")
    parser.add_argument("--report", required=True, help="report written here")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--restarts", type=int, default=4)
    parser.add_argument("--steps", type=int, default=40000)
    args = parser.parse_args()

    with open(args.problem) as handle:
        problem = Problem(json.load(handle))
    if args.assignment:
        assign = {}
        with open(args.assignment) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if len(fields) < 2:
                    raise SystemExit(f"eco map: {args.assignment}:{number}: no spare on the line")
                assign[fields[0]] = fields[1]
    else:
        assign = search(problem, args.seed, args.restarts, args.steps)

    lines, faults = check(problem, assign)
    header = (f"{'cell':<20} {'kind':<6} {'spare':<22} farthest source or load, wire driven "
              f"(limits {problem.limit:.0f} um and by kind)")
    with open(args.report, "w") as handle:
        opened = [f"groups opened: {' '.join(problem.groups(assign))}"] if lines and problem.groups(assign) else []
        handle.write("\n".join([header] + lines + opened + [f"FAULT {f}" for f in faults]) + "\n")
    with open(args.out, "w") as handle:
        handle.write("".join(f"{name} {assign[name]}\n" for name in problem.names if name in assign))
    for line in lines:
        print(line)
    if lines:
        worst_far = max(problem.figures(c, {n: problem.position(s) for n, s in assign.items()})[0]
                        for c in problem.cells)
        clusters = {s.rsplit("_", 2)[0] for s in assign.values()}
        print(f"eco map: {len(assign)} cells on spares of {len(clusters)} clusters, farthest source or load "
              f"{worst_far:.1f} um (limit {problem.limit:.0f} um)")
        groups = problem.groups(assign)
        if groups:
            print(f"eco map: groups opened: {len(groups)} ({' '.join(groups)})")
    for fault in faults:
        print(f"eco map: FAULT {fault}")
    if faults:
        print(f"eco map: failed, {len(faults)} faults")
        return 1
    print("eco map: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
