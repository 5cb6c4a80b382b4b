#!/usr/bin/env python3
"""Total resistance, wire capacitance and Elmore delay to the worst load of one net in SPEF files.

Coupling capacitance counts as grounded, and each load pin gets the same capacitance (--pin-ff),
so the figures compare one net's networks with each other, not with a timer's delays.
"""

import argparse
import collections


def read_net(path, wanted):
    names = {}
    section = None
    net = None
    r_scale = c_scale = 1.0
    resistors = []
    caps = collections.defaultdict(float)
    pins = []
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*R_UNIT":
                r_scale = float(fields[1]) * {"OHM": 1.0, "KOHM": 1e3}[fields[2]]
            elif key == "*C_UNIT":
                c_scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                if net == wanted:
                    break
                net = names.get(fields[1], fields[1])
                section = None
            elif net != wanted:
                if section == "names" and key.startswith("*") and len(fields) == 2:
                    names[key] = fields[1]
            elif key in ("*CONN", "*CAP", "*RES", "*END"):
                section = key
            elif section == "*CONN":
                pins.append((fields[1], fields[2]))
            elif section == "*CAP":
                caps[fields[1]] += float(fields[-1]) * c_scale
            elif section == "*RES":
                resistors.append((fields[1], fields[2], float(fields[3]) * r_scale))
    if net != wanted or not resistors:
        raise SystemExit(f"{path}: no resistors for {wanted}")

    def node(name):
        base, _, pin = name.rpartition(":")
        return f"{names.get(base, base)}:{pin}" if base else names.get(name, name)

    return ([(node(a), node(b), r) for a, b, r in resistors], {node(k): v for k, v in caps.items()},
            [(node(p), direction) for p, direction in pins])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("net")
    parser.add_argument("spef", nargs="+")
    parser.add_argument("--pin-ff", type=float, default=0.6)
    args = parser.parse_args()

    for path in args.spef:
        resistors, caps, pins = read_net(path, args.net)
        wire_c = sum(caps.values())
        adjacent = collections.defaultdict(list)
        for a, b, r in resistors:
            adjacent[a].append((b, r))
            adjacent[b].append((a, r))
        driver = next(p for p, direction in pins if direction == "O")
        loads = [p for p, direction in pins if direction == "I"]
        for load in loads:
            caps[load] = caps.get(load, 0.0) + args.pin_ff

        # tree from the driver, capacitance below each node, then delay and resistance down the tree
        parent = {driver: None}
        resistance = {driver: 0.0}
        order = [driver]
        for current in order:
            for neighbour, r in adjacent[current]:
                if neighbour not in parent:
                    parent[neighbour] = current
                    resistance[neighbour] = r
                    order.append(neighbour)
        below = {n: caps.get(n, 0.0) for n in order}
        for n in reversed(order[1:]):
            below[parent[n]] += below[n]
        delay = {driver: 0.0}
        path_r = {driver: 0.0}
        for n in order[1:]:
            delay[n] = delay[parent[n]] + resistance[n] * below[n] * 1e-3
            path_r[n] = path_r[parent[n]] + resistance[n]
        unreached = [p for p in loads if p not in delay]
        if unreached:
            raise SystemExit(f"{path}: {len(unreached)} loads of {args.net} not joined to its driver")
        worst = max(loads, key=delay.get)
        print(f"{path}: {len(resistors)} resistors, {sum(r for _, _, r in resistors):.0f} ohm in all, "
              f"wire {wire_c:.1f} fF; worst load {worst}: {path_r[worst]:.0f} ohm from the driver, "
              f"Elmore {delay[worst]:.1f} ps (mean over loads {sum(delay[p] for p in loads) / len(loads):.1f} ps)")


if __name__ == "__main__":
    main()
