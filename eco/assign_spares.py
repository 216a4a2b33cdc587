#!/usr/bin/env python3
"""Give each patch cell a free spare of its master, the cost being weighted wire length."""

import argparse
import math
import random
import sys
from collections import defaultdict


def read_problem(path):
    spares = defaultdict(list)
    groups = []
    anchors = {}
    cells = {}
    pairs = []
    weights = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            kind = words[0]
            try:
                if kind == "spare":
                    spares[words[2]].append((words[1], float(words[3]), float(words[4])))
                elif kind == "group":
                    gate, x, y = words[1], float(words[2]), float(words[3])
                    flops = [(words[4], float(words[5]), float(words[6])), (words[7], float(words[8]), float(words[9]))]
                    groups.append((gate, x, y, flops))
                elif kind == "anchor":
                    anchors[words[1]] = (float(words[2]), float(words[3]))
                elif kind == "cell":
                    pins = dict(word.split("=", 1) for word in words[3:])
                    cells[words[1]] = {"master": words[2], "pins": pins}
                elif kind == "pair":
                    pairs.append((words[1], words[2], words[3]))
                elif kind == "weight":
                    weights[words[1]] = float(words[2])
                else:
                    raise ValueError(f"unknown record {kind}")
            except (IndexError, ValueError) as error:
                sys.exit(f"assign_spares: {path} line {number}: {error}")
    return spares, groups, anchors, cells, pairs, weights


class IndexedSet:
    """A set with a random pick in constant time."""

    def __init__(self, items=()):
        self.items = []
        self.position = {}
        for item in items:
            self.add(item)

    def add(self, item):
        self.position[item] = len(self.items)
        self.items.append(item)

    def remove(self, item):
        index = self.position.pop(item)
        last = self.items.pop()
        if index < len(self.items):
            self.items[index] = last
            self.position[last] = index

    def pick(self):
        return random.choice(self.items)

    def __len__(self):
        return len(self.items)

    def __iter__(self):
        return iter(self.items)


class Placement:
    """Places of the patch cells on spares, and the weighted wire length of their nets."""

    def __init__(self, cells, anchors, weights, ignored):
        self.place = {}
        self.nets = defaultdict(list)
        self.cell_nets = defaultdict(dict)
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if net in ignored:
                    continue
                self.nets[net].append(name)
                self.cell_nets[name][net] = None
        self.anchors = anchors
        self.weights = weights
        self.cost = {}

    def net_cost(self, net):
        xs = []
        ys = []
        if net in self.anchors:
            xs.append(self.anchors[net][0])
            ys.append(self.anchors[net][1])
        for name in self.nets[net]:
            if name in self.place:
                x, y = self.place[name]
                xs.append(x)
                ys.append(y)
        if len(xs) < 2:
            return 0.0
        return self.weights.get(net, 1.0) * (max(xs) - min(xs) + max(ys) - min(ys))

    def total(self):
        self.cost = {net: self.net_cost(net) for net in self.nets}
        return sum(self.cost.values())

    def delta(self, moves):
        """Cost change if the cells of moves go to their new places; the places are left as they were."""
        nets = {}
        old = {}
        for name, place in moves.items():
            nets.update(self.cell_nets[name])
            old[name] = self.place.get(name)
            self.place[name] = place
        after = {net: self.net_cost(net) for net in nets}
        for name, place in old.items():
            if place is None:
                del self.place[name]
            else:
                self.place[name] = place
        return sum(after[net] - self.cost[net] for net in nets), after

    def commit(self, moves, after):
        self.place.update(moves)
        self.cost.update(after)


def centre_of(placement, name):
    xs = []
    ys = []
    for net in placement.cell_nets[name]:
        if net in placement.anchors:
            xs.append(placement.anchors[net][0])
            ys.append(placement.anchors[net][1])
        for other in placement.nets[net]:
            if other != name and other in placement.place:
                xs.append(placement.place[other][0])
                ys.append(placement.place[other][1])
    if not xs:
        return None
    return sum(xs) / len(xs), sum(ys) / len(ys)


OUTPUT_PINS = {"Y", "QN", "GCLK"}


def depth_weights(cells, clock_nets):
    """Weight of each net by the depth of the deepest register-to-register path through it.

    A path counts the gates between registers, anchors and clock gates. A net on the deepest paths
    weighs up to 8, so that the chains that bound the clock are laid out shortest.
    """
    driver = {}
    loads = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if net in clock_nets:
                continue
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                loads[net].append(name)

    def is_gate(name):
        return not cells[name]["master"].startswith(("DFF", "SDF", "ICG"))

    def output_net(name):
        return next((net for pin, net in cells[name]["pins"].items() if pin in OUTPUT_PINS), None)

    arrival = {}

    def arrive(net):
        if net in arrival:
            return arrival[net]
        arrival[net] = 0
        source = driver.get(net)
        if source is not None and is_gate(source):
            inputs = [n for pin, n in cells[source]["pins"].items() if pin not in OUTPUT_PINS and n not in clock_nets]
            arrival[net] = 1 + max((arrive(n) for n in inputs), default=0)
        return arrival[net]

    remaining = {}

    def remain(net):
        if net in remaining:
            return remaining[net]
        remaining[net] = 0
        best = 0
        for load in loads.get(net, []):
            if is_gate(load):
                out = output_net(load)
                if out is not None:
                    best = max(best, 1 + remain(out))
        remaining[net] = best
        return best

    nets = set(driver) | set(loads)
    through = {net: arrive(net) + remain(net) for net in nets}
    deepest = max(through.values(), default=1) or 1
    return {net: 1 + 7 * (depth / deepest) ** 4 for net, depth in through.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("problem")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--moves", type=int, default=150000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--starts", type=int, default=4)
    args = parser.parse_args()

    spares, groups, anchors, cells, pairs, weights = read_problem(args.problem)
    # Several annealing starts, each from its own seed, and the least cost wins.
    best = None
    for seed in range(args.seed, args.seed + args.starts):
        random.seed(seed)
        gates_of_pairs = {gate for gate, _, _ in pairs}
        clock_nets = {cells[gate]["pins"]["GCLK"] for gate in gates_of_pairs} | {"clk", "scan_en"}
        for net, weight in depth_weights(cells, clock_nets).items():
            weights[net] = max(weights.get(net, 1.0), weight)
        placement = Placement({name: cell for name, cell in cells.items() if name not in gates_of_pairs},
                              anchors, weights, clock_nets)

        # Slots: a register group takes a pair, a spare gate one cell of its master.
        pair_of = {}
        units = []
        for gate, first, second in pairs:
            units.append(("pair", (first, second)))
            pair_of[first] = pair_of[second] = (first, second)
        gate_cells = sorted(name for name, cell in cells.items()
                            if name not in gates_of_pairs and name not in pair_of)
        for name in gate_cells:
            if not spares.get(cells[name]["master"]):
                sys.exit(f"assign_spares: no free spare {cells[name]['master']} for {name}")
        slots_of = {master: list(range(len(entries))) for master, entries in spares.items()}
        owner = {}
        group_owner = {}

        def place_pair(pair, index):
            gate, x, y, flops = groups[index]
            return {pair[0]: flops[0][1:], pair[1]: flops[1][1:]}

        # First places: each cell at the mean of its neighbours, anchors fixed (a quadratic placement with
        # no spreading), then each cell snapped to a free slot of its kind, shortest moves first.
        if len(pairs) > len(groups):
            sys.exit(f"assign_spares: {len(pairs)} register pairs and {len(groups)} free groups")
        anchor_mean = (sum(x for x, _ in anchors.values()) / len(anchors), sum(y for _, y in anchors.values()) / len(anchors))
        movable = gate_cells + [name for _, pair in units for name in pair]
        for name in movable:
            placement.place[name] = anchor_mean
        for _ in range(200):
            for name in movable:
                centre = centre_of(placement, name)
                if centre is not None:
                    placement.place[name] = centre
        ideal = dict(placement.place)

        free_groups = IndexedSet(range(len(groups)))
        candidates = []
        for unit, (_, pair) in enumerate(units):
            x = (ideal[pair[0]][0] + ideal[pair[1]][0]) / 2
            y = (ideal[pair[0]][1] + ideal[pair[1]][1]) / 2
            for index, (gate, gx, gy, flops) in enumerate(groups):
                candidates.append((abs(gx - x) + abs(gy - y), unit, index))
        candidates.sort()
        taken = set()
        for _, unit, index in candidates:
            pair = units[unit][1]
            if pair in group_owner.values() or index in taken:
                continue
            taken.add(index)
            free_groups.remove(index)
            group_owner[index] = pair
            placement.place.update(place_pair(pair, index))

        free_slots = {master: IndexedSet(indexes) for master, indexes in slots_of.items()}
        by_master = defaultdict(list)
        for name in gate_cells:
            by_master[cells[name]["master"]].append(name)
        for master, names in by_master.items():
            entries = spares[master]
            candidates = []
            for name in names:
                x, y = ideal[name]
                distances = sorted((abs(entry[1] - x) + abs(entry[2] - y), index) for index, entry in enumerate(entries))
                candidates += [(distance, name, index) for distance, index in distances[:60]]
            candidates.sort()
            for _, name, index in candidates:
                if (master, index) in owner or name in owner.values():
                    continue
                owner[(master, index)] = name
                free_slots[master].remove(index)
                placement.place[name] = entries[index][1:]
            for name in names:
                if name not in owner.values():
                    x, y = ideal[name]
                    index = min(free_slots[master], key=lambda i: abs(entries[i][1] - x) + abs(entries[i][2] - y))
                    owner[(master, index)] = name
                    free_slots[master].remove(index)
                    placement.place[name] = entries[index][1:]
        slot_of = {name: (master, index) for (master, index), name in owner.items()}
        group_of = {pair: index for index, pair in group_owner.items()}
        start = placement.total()

        # Annealing: a gate moves to a free spare of its master or swaps with a cell of that master, and a
        # pair moves to a free group or swaps with another pair.
        temperature = 5.0

        # Candidates lie near the mean of a cell's neighbours: one of the few nearest free slots there.
        def near_free_slot(name, master):
            centre = centre_of(placement, name) or placement.place[name]
            entries = spares[master]
            nearest = sorted(free_slots[master], key=lambda i: abs(entries[i][1] - centre[0]) + abs(entries[i][2] - centre[1]))
            return random.choice(nearest[:4])

        def near_free_group(pair):
            first = centre_of(placement, pair[0]) or placement.place[pair[0]]
            second = centre_of(placement, pair[1]) or placement.place[pair[1]]
            x, y = (first[0] + second[0]) / 2, (first[1] + second[1]) / 2
            nearest = sorted(free_groups, key=lambda i: abs(groups[i][1] - x) + abs(groups[i][2] - y))
            return random.choice(nearest[:3])
        cooling = math.exp(math.log(0.001) / args.moves)
        for _ in range(args.moves):
            if units and random.random() < 0.15:
                pair = random.choice(units)[1]
                index = group_of[pair]
                if free_groups and random.random() < 0.5:
                    other_index = near_free_group(pair)
                    moves = place_pair(pair, other_index)
                    change, after = placement.delta(moves)
                    if change <= 0 or random.random() < math.exp(-change / temperature):
                        placement.commit(moves, after)
                        free_groups.remove(other_index)
                        free_groups.add(index)
                        del group_owner[index]
                        group_owner[other_index] = pair
                        group_of[pair] = other_index
                else:
                    other = random.choice(units)[1]
                    if other == pair:
                        continue
                    other_index = group_of[other]
                    moves = place_pair(pair, other_index)
                    moves.update(place_pair(other, index))
                    change, after = placement.delta(moves)
                    if change <= 0 or random.random() < math.exp(-change / temperature):
                        placement.commit(moves, after)
                        group_owner[index], group_owner[other_index] = other, pair
                        group_of[pair], group_of[other] = other_index, index
            elif gate_cells:
                name = random.choice(gate_cells)
                master, index = slot_of[name]
                entries = spares[master]
                if free_slots[master] and random.random() < 0.5:
                    other_index = near_free_slot(name, master)
                    moves = {name: entries[other_index][1:]}
                    change, after = placement.delta(moves)
                    if change <= 0 or random.random() < math.exp(-change / temperature):
                        placement.commit(moves, after)
                        free_slots[master].remove(other_index)
                        free_slots[master].add(index)
                        slot_of[name] = (master, other_index)
                        del owner[(master, index)]
                        owner[(master, other_index)] = name
                else:
                    other = owner.get((master, random.choice(slots_of[master])))
                    if other is None or other == name:
                        continue
                    other_index = slot_of[other][1]
                    moves = {name: entries[other_index][1:], other: entries[index][1:]}
                    change, after = placement.delta(moves)
                    if change <= 0 or random.random() < math.exp(-change / temperature):
                        placement.commit(moves, after)
                        slot_of[name], slot_of[other] = (master, other_index), (master, index)
                        owner[(master, index)], owner[(master, other_index)] = other, name
            temperature *= cooling
        final = placement.total()
        if best is None or final < best[0]:
            best = (final, start, seed, dict(group_of), dict(slot_of), groups, spares, gate_cells)
    final, start, seed, group_of, slot_of, groups, spares, gate_cells = best

    with open(args.output, "w") as out:
        out.write(f"# weighted wire length {start:.1f} um at the first places, {final:.1f} um after annealing"
                  f" from seed {seed}\n")
        for gate, first, second in pairs:
            index = group_of[(first, second)]
            spare_gate, _, _, flops = groups[index]
            out.write(f"pair {gate} {first} {second} {spare_gate} {flops[0][0]} {flops[1][0]}\n")
        for name in gate_cells:
            master, index = slot_of[name]
            out.write(f"cell {name} {spares[master][index][0]}\n")
    print(f"assign_spares: {len(gate_cells)} gates and {len(pairs)} register pairs, weighted wire length "
          f"{start:.1f} um first, {final:.1f} um after {args.moves} moves")


if __name__ == "__main__":
    main()
