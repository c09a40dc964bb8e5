#!/usr/bin/env python3
"""Reduced parasitics of the held clock trunk.

Reads the extraction of the trunk's wires (a SPEF of the trunk nets alone) and writes, for each net, a pi model at
its driver and the Elmore delay to each load, as sta::set_pi_model and sta::set_elmore commands. The global route's
estimate gives a net with wires but no global route no parasitics at all, and reading a SPEF drops every other
net's estimate, so the global route stage lays these models over its estimates each time it makes them.
"""

import argparse
import collections
import sys


def read_spef(path):
    names = {}
    nets = []
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*D_NET":
                net = {"name": words[1], "pins": [], "driver": None, "caps": collections.defaultdict(float),
                       "resistors": []}
                nets.append(net)
                section = None
                continue
            if key in ("*CONN", "*CAP", "*RES"):
                section = key
                continue
            if key == "*END":
                net = None
                section = None
                continue
            if section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
            elif net is not None and section == "*CONN" and key in ("*I", "*P"):
                net["pins"].append(words[1])
                if words[2] == "O":
                    net["driver"] = words[1]
            elif net is not None and section == "*CAP":
                # a coupling capacitance counts as grounded at this net's own node
                if len(words) == 3:
                    net["caps"][words[1]] += float(words[2])
                else:
                    own = [node for node in words[1:3] if node.startswith(net["name"] + ":") or node in net["pins"]]
                    net["caps"][own[0] if own else words[1]] += float(words[3])
            elif net is not None and section == "*RES":
                net["resistors"].append((words[1], words[2], float(words[3])))
    return names, nets


def expand(names, node):
    """Map a node such as *40802:Y to clk_tap_1/Y."""
    head, _, pin = node.partition(":")
    head = names.get(head, head)
    return f"{head}/{pin}" if pin else head


def reduce_net(net):
    """Pi model at the driver (c near, r, c far) and the Elmore delay to each load, in ohm, pF and ps."""
    links = collections.defaultdict(list)
    for first, second, value in net["resistors"]:
        links[first].append((second, value))
        links[second].append((first, value))
    root = net["driver"]
    parent = {root: (None, 0.0)}
    order = [root]
    for node in order:
        for other, value in links[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    loose = [node for node in net["caps"] if node not in parent]
    loose += [pin for pin in net["pins"] if pin not in parent]
    if loose:
        raise SystemExit(f"trunk: {net['name']} has nodes off its driver's tree: {loose[:5]}")

    # admittance moments and downstream capacitance, from the leaves up
    moments = {node: [net["caps"].get(node, 0.0), 0.0, 0.0] for node in order}
    below = {node: net["caps"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        up, value = parent[node]
        y1, y2, y3 = moments[node]
        moments[up][0] += y1
        moments[up][1] += y2 - value * y1 * y1
        moments[up][2] += y3 - 2 * value * y1 * y2 + value * value * y1 ** 3
        below[up] += below[node]
    y1, y2, y3 = moments[root]
    if y3 == 0 or y2 == 0:
        far, resistance, near = 0.0, 0.0, y1
    else:
        far = y2 * y2 / y3
        resistance = -y3 * y3 / y2 ** 3
        near = y1 - far

    # Elmore delay from the driver to each node
    delay = {root: 0.0}
    for node in order[1:]:
        up, value = parent[node]
        delay[node] = delay[up] + value * below[node]
    loads = {pin: delay[pin] for pin in net["pins"] if pin != root}
    return near, resistance, far, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef")
    parser.add_argument("tcl")
    args = parser.parse_args()
    names, nets = read_spef(args.spef)
    lines = ["# Pi models and Elmore delays of the trunk nets, from their extraction"]
    for net in nets:
        if net["driver"] is None:
            raise SystemExit(f"trunk: {expand(names, net['name'])} has no driver in {args.spef}")
        near, resistance, far, loads = reduce_net(net)
        driver = expand(names, net["driver"])
        lines.append(f"# net {expand(names, net['name'])}")
        # set_pi_model takes c2 (near the driver), rpi and c1 (far), in fF and kohm; set_elmore in ps
        lines.append(f"sta::set_pi_model {driver} {near * 1e3:.6f} {resistance / 1e3:.6f} {far * 1e3:.6f}")
        for pin, value in sorted(loads.items()):
            lines.append(f"sta::set_elmore {driver} {expand(names, pin)} {value:.6f}")
        print(f"trunk: {expand(names, net['name'])} total {(near + far) * 1e3:.1f} fF, pi {near * 1e3:.1f} fF"
              f" {resistance:.1f} ohm {far * 1e3:.1f} fF, {len(loads)} loads, Elmore"
              f" {min(loads.values()):.1f} to {max(loads.values()):.1f} ps")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
