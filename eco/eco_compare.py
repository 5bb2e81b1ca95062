# Cells and wires of the ECO's top against the released top

import argparse
import re
import sys


def read_def(path):
    components = {}
    nets = {}
    section = None
    current = None
    with open(path) as channel:
        for line in channel:
            stripped = line.strip()
            if re.match(r"^(COMPONENTS|NETS|SPECIALNETS|PINS)\b", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"^- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                if match:
                    components[match.group(1)] = (match.group(2), match.group(4), match.group(5), match.group(6))
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1]
                    nets[current] = []
                if current is not None:
                    nets[current].append(stripped)
                    if stripped.endswith(";"):
                        current = None
    if not components or not nets:
        sys.exit(f"compare: no components or nets read from {path}")
    return components, nets


def wiring(lines):
    text = " ".join(lines)
    position = text.find("+ ROUTED")
    return text[position:] if position >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    start_cells, start_nets = read_def(args.start)
    eco_cells, eco_nets = read_def(args.eco)
    print(f"compare: {len(start_cells)} and {len(eco_cells)} cells, {len(start_nets)} and {len(eco_nets)} nets", flush=True)

    # Cells, fill aside
    def logic(cells):
        return {name: value for name, value in cells.items() if not value[0].startswith("sg13g2_fill")}

    start_logic, eco_logic = logic(start_cells), logic(eco_cells)
    added = sorted(set(eco_logic) - set(start_logic))
    removed = sorted(set(start_logic) - set(eco_logic))
    moved = sorted(name for name in set(start_logic) & set(eco_logic) if start_logic[name] != eco_logic[name])

    # Nets whose wiring differs, and the untouched ones among them
    rerouted = sorted(name for name in set(start_nets) & set(eco_nets)
                      if wiring(start_nets[name]) != wiring(eco_nets[name]))
    new_nets = sorted(set(eco_nets) - set(start_nets))
    gone_nets = sorted(set(start_nets) - set(eco_nets))
    with open(args.report, "w") as channel:
        channel.write(f"cells added       {len(added)}\n")
        channel.write(f"cells removed     {len(removed)}\n")
        channel.write(f"cells moved       {len(moved)}\n")
        channel.write(f"nets new          {len(new_nets)}\n")
        channel.write(f"nets removed      {len(gone_nets)}\n")
        channel.write(f"nets rerouted     {len(rerouted)} of {len(set(start_nets) & set(eco_nets))} kept\n")
        for name in moved:
            channel.write(f"moved {name} {start_logic[name]} {eco_logic[name]}\n")
        for name in rerouted:
            channel.write(f"rerouted {name}\n")
    with open(args.report) as channel:
        print("".join(line for line in channel if not line.startswith(("moved ", "rerouted "))), end="")
    if moved:
        sys.exit(f"compare: {len(moved)} start cells moved or resized, first {moved[0]}")


if __name__ == "__main__":
    main()
