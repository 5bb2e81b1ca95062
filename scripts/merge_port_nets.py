"""Write the parasitics of the flat nets that join two ports of a slice.

A slice that drives two of its ports from one net (a bit it sends twice)
makes that net, and the top's nets on those ports, one net in the flat
design. Neither level's SPEF annotates it there, so flat timing would leave
out its wire. This script joins the slice's network and the top's networks
at the shared ports into one network for each slice instance, with coupling
capacitance taken to ground, and writes them as a SPEF of the top that flat
timing reads after the levels' own.

Usage: merge_port_nets.py --top TOP.spef --slice SLICE.spef --out OUT.spef
                          --instance u_slice0 [--instance ...]
"""

import argparse
import re
import sys


def fail(text):
    sys.exit(f"merge_port_nets: {text}")


def parse(path):
    """Return (header lines, name map, nets), nets as dicts by net id."""
    header = []
    names = {}
    nets = {}
    section = "header"
    net = None
    part = None
    with open(path) as spef:
        for line in spef:
            line = line.rstrip("\n")
            if section == "header":
                if line.startswith("*NAME_MAP"):
                    section = "map"
                    continue
                header.append(line)
                continue
            if line.startswith("*D_NET"):
                words = line.split()
                net = {"id": words[1], "conn": [], "cap": [], "res": []}
                nets[words[1]] = net
                part = None
                continue
            if section == "map":
                match = re.match(r"^(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2)
                    continue
                if line.startswith("*PORTS") or line.startswith("*D_NET") or line == "":
                    if line.startswith("*PORTS"):
                        section = "body"
                    continue
                section = "body"
            if net is None:
                continue
            if line in ("*CONN", "*CAP", "*RES"):
                part = line[1:].lower()
                continue
            if line.startswith("*END"):
                net = None
                continue
            if part == "conn" and line.startswith(("*I ", "*P ")):
                net["conn"].append(line.split())
            elif part == "cap" and line.strip():
                net["cap"].append(line.split())
            elif part == "res" and line.strip():
                net["res"].append(line.split())
    if not nets:
        fail(f"no nets in {path}")
    return header, names, nets


def mapped(names, token):
    """Expand a name-map index in a node or pin token."""
    head, sep, tail = token.partition(":")
    if head.startswith("*"):
        if head not in names:
            fail(f"unknown name index {head}")
        head = names[head]
    return head + sep + tail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--slice", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--instance", action="append", required=True)
    args = parser.parse_args()

    header, slice_names, slice_nets = parse(args.slice)
    _, top_names, top_nets = parse(args.top)
    units = [line for line in header if line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"))]
    if len(units) != 4:
        fail(f"no units in {args.slice}")

    # Slice nets on two ports or more
    shared = []
    for net in slice_nets.values():
        ports = [conn[1] for conn in net["conn"] if conn[0] == "*P"]
        if len(ports) >= 2:
            shared.append((net, ports))
    # With a buffer at every port no slice net joins two; the SPEF then
    # holds the header alone, and flat timing still fails on any loaded net
    # left without parasitics

    # The top's nets by the slice pin they reach
    by_pin = {}
    for net in top_nets.values():
        for conn in net["conn"]:
            if conn[0] == "*I":
                by_pin.setdefault(mapped(top_names, conn[1]), []).append(net)

    # The slice's header, in its order, for the top
    out = [re.sub(r'^\*DESIGN .*', '*DESIGN "hst_top"', line) for line in header if line.strip()] + [""]
    written = 0
    for instance in args.instance:
        for net, ports in shared:
            # The timer keeps the driver's network under one of the top's nets
            # on the ports, so the joined network is written under each
            first = by_pin.get(f"{instance}:{ports[0]}", [])
            if len(first) != 1:
                fail(f"{len(first)} top nets reach {instance}:{ports[0]}")
            name = mapped(top_names, first[0]["id"])
            nodes = {}

            def node(token, side, index):
                key = (side, index, token)
                if key not in nodes:
                    nodes[key] = f"{name}:{len(nodes) + 1}"
                return nodes[key]

            conn = []
            # Slice side: its pins under the instance, its ports as inner nodes
            for entry in net["conn"]:
                if entry[0] == "*I":
                    pin = f"{instance}/{mapped(slice_names, entry[1])}"
                    conn.append(["*I", pin] + entry[2:])
            parts = [("slice", 0, net, slice_names)]
            for port in ports:
                found = by_pin.get(f"{instance}:{port}", [])
                if len(found) != 1:
                    fail(f"{len(found)} top nets reach {instance}:{port}")
                parts.append(("top", len(parts), found[0], top_names))
                for entry in found[0]["conn"]:
                    if entry[0] == "*I" and mapped(top_names, entry[1]) != f"{instance}:{port}":
                        conn.append(["*I", mapped(top_names, entry[1])] + entry[2:])

            def resolve(token, side, index, part_net, part_names):
                """The merged node of a token, or None where it is another net's."""
                full = mapped(part_names, token)
                own_pins = {entry[1] for entry in part_net["conn"] if entry[0] == "*I"}
                if side == "slice" and token in ports:
                    return node(token, "port", 0)
                if side == "top" and full in [f"{instance}:{port}" for port in ports]:
                    return node(full.split(":", 1)[1], "port", 0)
                if token.split(":")[0] == part_net["id"]:
                    return node(token, side, index)
                if token in own_pins:
                    return f"{instance}/{full}" if side == "slice" else full
                return None

            caps = {}
            res = []
            for side, index, part_net, part_names in parts:
                for cap in part_net["cap"]:
                    if len(cap) == 3:
                        target = resolve(cap[1], side, index, part_net, part_names)
                    else:
                        target = (resolve(cap[1], side, index, part_net, part_names)
                                  or resolve(cap[2], side, index, part_net, part_names))
                    if target is None:
                        fail(f"a capacitance of {name} reaches no node of its own: {' '.join(cap)}")
                    caps[target] = caps.get(target, 0.0) + float(cap[-1])
                for entry in part_net["res"]:
                    ends = [resolve(token, side, index, part_net, part_names) for token in entry[1:3]]
                    if None in ends:
                        fail(f"a resistor of {name} leaves its net: {' '.join(entry)}")
                    res.append((ends[0], ends[1], entry[3]))
            total = sum(caps.values())
            body = ["*CONN"] + [" ".join(entry) for entry in conn] + ["*CAP"]
            body += [f"{number} {target} {value:.6g}" for number, (target, value) in enumerate(caps.items(), 1)]
            body += ["*RES"] + [f"{number} {a} {b} {value}" for number, (a, b, value) in enumerate(res, 1)]
            for port in ports:
                alias = mapped(top_names, by_pin[f"{instance}:{port}"][0]["id"])
                text = "\n".join(body).replace(f"{name}:", f"{alias}:")
                out += [f"*D_NET {alias} {total:.6g}", text, "*END", ""]
            written += 1
    with open(args.out, "w") as spef:
        spef.write("\n".join(out))
    if not shared:
        print(f"merge_port_nets: no slice net joins two ports in {args.slice}; "
              f"{args.out} holds no net")
    else:
        print(f"merge_port_nets: {written} joined nets written to {args.out}")


if __name__ == "__main__":
    main()
