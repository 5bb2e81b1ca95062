# Put the held nets' own wiring back into the ECO's DEF

import argparse
import re
import sys


def sections(path):
    with open(path) as channel:
        lines = channel.readlines()
    spans = {}
    start = None
    for index, line in enumerate(lines):
        match = re.match(r"^(NETS|SPECIALNETS) (\d+) ;", line)
        if match:
            start = (match.group(1), index)
        elif start and line.startswith(f"END {start[0]}"):
            spans[start[0]] = (start[1], index)
            start = None
    return lines, spans


def entries(lines, first, last):
    found = {}
    order = []
    current = None
    for line in lines[first + 1 : last]:
        if line.lstrip().startswith("- "):
            current = line.split()[1]
            found[current] = []
            order.append(current)
        if current is not None:
            found[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return found, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="DEF of the session with the held nets")
    parser.add_argument("start", help="DEF of the released top")
    parser.add_argument("held", help="list of the held nets")
    parser.add_argument("output")
    args = parser.parse_args()
    with open(args.held) as channel:
        held = [line.strip() for line in channel if line.strip()]
    lines, spans = sections(args.routed)
    start_lines, start_spans = sections(args.start)
    if set(spans) != {"NETS", "SPECIALNETS"} or "NETS" not in start_spans:
        sys.exit("splice: NETS or SPECIALNETS missing")
    special, special_order = entries(lines, *spans["SPECIALNETS"])
    nets, net_order = entries(lines, *spans["NETS"])
    start_nets, start_order = entries(start_lines, *start_spans["NETS"])
    missing = [name for name in held if name not in special or name not in start_nets]
    if missing:
        sys.exit(f"splice: {len(missing)} held nets not found, first {missing[0]}")
    held_set = set(held)
    kept_special = [name for name in special_order if name not in held_set]
    merged = net_order + held
    output = lines[: spans["SPECIALNETS"][0]]
    output.append(f"SPECIALNETS {len(kept_special)} ;\n")
    for name in kept_special:
        output.extend(special[name])
    output.extend(lines[spans["SPECIALNETS"][1] : spans["NETS"][0]] if spans["SPECIALNETS"][1] < spans["NETS"][0] else [])
    output.append(f"NETS {len(merged)} ;\n")
    for name in merged:
        output.extend(nets[name] if name in nets else start_nets[name])
    output.extend(lines[spans["NETS"][1] :])
    if spans["SPECIALNETS"][0] > spans["NETS"][0]:
        sys.exit("splice: SPECIALNETS after NETS is not handled")
    with open(args.output, "w") as channel:
        channel.writelines(output)
    print(f"splice: {len(held)} held nets restored, {len(net_order)} routed, {len(kept_special)} special kept")


if __name__ == "__main__":
    main()
