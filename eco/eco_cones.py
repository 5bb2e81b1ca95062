# Cone transplant for the blanking ECO

import argparse
import collections
import re
import sys
import time


def progress(message):
    print(f"{time.strftime('%H:%M:%S')} cones: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# Pin directions and the sequential cells of each Liberty file
def read_liberty(paths):
    directions = collections.defaultdict(dict)
    sequential = set()
    token = re.compile(
        r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)'
        r'|\bdirection\s*:\s*"?(\w+)"?|\b(ff|latch|clock_gating_integrated_cell)\b'
    )
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        cell = pin = None
        for match in token.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3) and cell and pin:
                directions[cell][pin] = match.group(3)
            elif match.group(4) and cell:
                sequential.add(cell)
    return directions, sequential


# Bits of a connection, most significant first
def expression_bits(text, widths):
    bits = []
    pattern = re.compile(
        r"\\(\S+)\s*(\[\d+(?::\d+)?\])?|([A-Za-z_][\w$]*)\s*(\[\d+(?::\d+)?\])?|(\d+)'[bB]([01xz]+)|[{},\s]"
    )
    position = 0
    text = text.strip()
    while position < len(text):
        match = pattern.match(text, position)
        if not match or match.end() == position:
            raise ValueError(f"cannot read the connection {text!r}")
        position = match.end()
        if match.group(5):
            bits.extend(f"1'b{value}" for value in match.group(6))
            continue
        name = match.group(1) or match.group(3)
        if name is None:
            continue
        index = match.group(2) or match.group(4)
        if index:
            numbers = [int(value) for value in index[1:-1].split(":")]
            if len(numbers) == 1:
                bits.append(f"{name}[{numbers[0]}]")
            else:
                step = -1 if numbers[0] >= numbers[1] else 1
                bits.extend(f"{name}[{i}]" for i in range(numbers[0], numbers[1] + step, step))
        elif name in widths:
            msb, lsb = widths[name]
            step = -1 if msb >= lsb else 1
            bits.extend(f"{name}[{i}]" for i in range(msb, lsb + step, step))
        else:
            bits.append(name)
    return bits


# Instances, ports and aliases of a flat Yosys netlist
def read_netlist(path, directions):
    with open(path) as channel:
        text = channel.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";", text.index("module")) + 1 : text.rindex("endmodule")]
    widths = {}
    ports = {}
    instances = {}
    aliases = []
    declaration = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|\S+)$", re.S)
    instance = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = declaration.match(statement)
        if match:
            name = plain(match.group(5)).strip()
            if match.group(2):
                widths[name] = (int(match.group(3)), int(match.group(4)))
            if match.group(1) != "wire":
                ports[name] = match.group(1)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign") :].split("=", 1)
            aliases.append((left, right))
            continue
        match = instance.match(statement)
        if not match:
            raise ValueError(f"cannot read the statement {statement[:80]!r}")
        master, name, connections = match.group(1), plain(match.group(2)).strip(), match.group(3)
        pins = {}
        position = 0
        while True:
            start = connections.find(".", position)
            if start < 0:
                break
            opening = connections.index("(", start)
            pin = connections[start + 1 : opening].strip()
            depth = 0
            for end in range(opening, len(connections)):
                if connections[end] == "(":
                    depth += 1
                elif connections[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
            bits = expression_bits(connections[opening + 1 : end], widths)
            position = end + 1
            if len(bits) == 1 and pin in directions.get(master, {}):
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        instances[name] = (master, pins)
    port_bits = {}
    for name, direction in ports.items():
        for bit in expression_bits(name, widths):
            port_bits[bit] = direction
    merged = {}
    for left, right in aliases:
        for target, source in zip(expression_bits(left, widths), expression_bits(right, widths)):
            merged[target] = source
    return instances, port_bits, merged


def pin_direction(directions, master, pin):
    table = directions.get(master, {})
    if pin in table:
        return table[pin]
    bus = pin.split("[")[0]
    if bus in table:
        return table[bus]
    raise KeyError(f"no direction for {master}/{pin}")


# The routed database as dumped by the ECO script
class Routed:
    def __init__(self, path):
        self.insts = {}
        self.pins = collections.defaultdict(dict)
        self.db_names = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.port_nets = {}
        with open(path) as channel:
            for line in channel:
                fields = line.split()
                if fields[0] == "I":
                    name = plain(fields[1])
                    self.db_names[name] = fields[1]
                    self.insts[name] = (fields[2], float(fields[3]), float(fields[4]), fields[5])
                elif fields[0] == "P":
                    inst, pin, direction, net = plain(fields[1]), fields[2], fields[3], fields[4]
                    if net == "-":
                        continue
                    self.db_names[plain(net)] = net
                    net = plain(net)
                    self.pins[inst][pin] = net
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "B" and fields[4] == "SIGNAL":
                    net = plain(fields[2])
                    self.db_names[net] = fields[2]
                    self.port_nets[fields[1]] = net
                    if fields[3] == "INPUT":
                        self.drivers[net] = ("PORT", fields[1])
                    else:
                        self.loads[net].append(("PORT", fields[1]))

    def master(self, inst):
        return self.insts[inst][0]

    # Source of a net through buffers and delay cells
    def canonical(self, net):
        seen = set()
        while net in self.drivers and net not in seen:
            seen.add(net)
            inst, pin = self.drivers[net]
            if inst == "PORT" or not is_buffer(self.master(inst)):
                break
            net = self.pins[inst]["A"]
        return net

    # The net and its copies behind plain buffers, which a new load may take
    def copies(self, net):
        found = [net]
        for current in found:
            for inst, pin in self.loads.get(current, []):
                if inst != "PORT" and re.match(r"sg13g2_buf_\d+$", self.master(inst)):
                    found.append(self.pins[inst]["X"])
        return found


def is_buffer(master):
    return re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master) is not None


def family(master):
    return re.sub(r"_\d+$", "", master)


# Inputs that may trade places, by cell family
SWAPPABLE = {
    "a21oi": [["A1", "A2"]],
    "a21o": [["A1", "A2"]],
    "o21ai": [["A1", "A2"]],
    "a22oi": [["A1", "A2"], ["B1", "B2"]],
    "a221oi": [["A1", "A2"], ["B1", "B2"]],
}


def gate_key(master, inputs):
    kind = family(master).replace("sg13g2_", "")
    if re.match(r"(nand|nor|and|or|xor|xnor)\d$", kind):
        return (kind, tuple(sorted(inputs.values())))
    groups = SWAPPABLE.get(kind, [])
    grouped = set(pin for group in groups for pin in group)
    key = [(pin, net) for pin, net in sorted(inputs.items()) if pin not in grouped]
    for group in groups:
        key.append(("+".join(group), tuple(sorted(inputs[pin] for pin in group))))
    return (kind, tuple(key))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    progress(f"{len(directions)} cells in {len(args.liberty)} Liberty files, {len(sequential)} sequential")
    instances, port_bits, aliases = read_netlist(args.netlist, directions)
    progress(f"{len(instances)} instances in {args.netlist}")
    routed = Routed(args.routed)
    progress(f"{len(routed.insts)} instances in {args.routed}")

    # Read the register list
    registers = []
    with open(args.registers) as channel:
        for line in channel:
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, reason = line.split(None, 1)
            registers.append((name, reason.split(":")[0]))
    if not registers:
        sys.exit("cones: the register list is empty")

    # Drivers of the patched netlist
    def resolve(bit):
        seen = set()
        while bit in aliases and bit not in seen:
            seen.add(bit)
            bit = aliases[bit]
        return bit

    drivers = {}
    users = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, bit in pins.items():
            bit = resolve(bit)
            if pin_direction(directions, master, pin) == "output":
                drivers[bit] = (name, pin)
            else:
                users[bit].append((name, pin))
    for bit, direction in port_bits.items():
        if direction == "input":
            drivers[bit] = ("PORT", bit)

    new_registers = [name for name, kind in registers if kind == "new"]
    changed_registers = [name for name, kind in registers if kind == "changed"]
    faults = []
    for name, kind in registers:
        if name not in instances:
            faults.append(f"{name} is not in the patched netlist")
        elif kind == "changed" and name not in routed.insts:
            faults.append(f"{name} is changed but not in the routed database")
        elif kind == "new" and name in routed.insts:
            faults.append(f"{name} is new but already in the routed database")
        elif kind not in ("new", "changed"):
            faults.append(f"{name} has the unknown kind {kind}")
        elif instances[name][0] not in sequential:
            faults.append(f"{name} is not a register in the patched netlist")
    if faults:
        sys.exit("cones: " + "; ".join(faults))

    # Leaves and cones, walked from each register's data input
    ties = {"sg13g2_tiehi": [], "sg13g2_tielo": []}
    for name, (master, x, y, status) in routed.insts.items():
        if master in ties:
            ties[master].append(routed.pins[name]["L_HI" if master == "sg13g2_tiehi" else "L_LO"])
    mapping = {}
    new_cells = []
    new_nets = set()
    connections = []
    cone_of = collections.defaultdict(set)
    reused = set()
    counter = [0]

    def new_net(hint=None):
        if hint and hint not in routed.db_names and hint not in new_nets:
            name = hint
        else:
            counter[0] += 1
            name = f"eco_blank_net_{counter[0]}"
        new_nets.add(name)
        return name

    def leaf(bit):
        source = drivers.get(bit)
        if bit in ("1'b0", "1'b1"):
            return ("any", ties["sg13g2_tiehi" if bit == "1'b1" else "sg13g2_tielo"])
        if source is None:
            raise KeyError(f"no driver for {bit}")
        inst, pin = source
        if inst == "PORT":
            return ("routed", routed.canonical(routed.port_nets[bit]))
        master = instances[inst][0]
        if inst in new_registers:
            if bit not in mapping:
                mapping[bit] = ("new", new_net(bit))
            return mapping[bit]
        if master in ("sg13g2_tiehi", "sg13g2_tielo"):
            return ("any", ties[master])
        if master in sequential or master not in directions or master == "hst_slice":
            if inst not in routed.insts:
                raise KeyError(f"the leaf {inst} is not in the routed database")
            if pin not in routed.pins[inst]:
                raise KeyError(f"the leaf pin {inst}/{pin} has no net in the routed database")
            return ("routed", routed.canonical(routed.pins[inst][pin]))
        return None

    def build(bit, register):
        bit = resolve(bit)
        if bit in mapping:
            return mapping[bit]
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in mapping:
                stack.pop()
                continue
            found = leaf(current)
            if found is not None:
                mapping[current] = found
                stack.pop()
                continue
            inst, out_pin = drivers[current]
            master, pins = instances[inst]
            inputs = {pin: resolve(net) for pin, net in pins.items()
                      if pin_direction(directions, master, pin) != "output"}
            waiting = [net for net in inputs.values() if net not in mapping]
            if waiting:
                stack.extend(waiting)
                continue
            stack.pop()
            mapped = {pin: mapping[net] for pin, net in inputs.items()}
            cone_of[inst].add(register)
            if all(kind == "routed" for kind, value in mapped.values()):
                if is_buffer(master):
                    mapping[current] = mapped["A"]
                    reused.add(inst)
                    continue
                key = gate_key(master, {pin: value for pin, (kind, value) in mapped.items()})
                if key in index:
                    mapping[current] = ("routed", index[key])
                    reused.add(inst)
                    continue
            outputs = [pin for pin in pins if pin_direction(directions, master, pin) == "output"]
            counter[0] += 1
            cell = f"eco_blank_{counter[0]}"
            new_cells.append((cell, master, inst))
            for pin, (kind, value) in mapped.items():
                connections.append((cell, pin, kind, value))
            for pin in outputs:
                net = new_net()
                connections.append((cell, pin, "new", net))
                mapping[resolve(pins[pin])] = ("new", net)
        return mapping[bit]

    # Structural index of the routed gates by family and input sources
    index = {}
    for name, (master, x, y, status) in routed.insts.items():
        if master in sequential or master not in directions or is_buffer(master):
            continue
        pins = routed.pins[name]
        outputs = [pin for pin in pins if pin_direction(directions, master, pin) == "output"]
        if len(outputs) != 1 or master.startswith("sg13g2_tie") or "antenna" in master:
            continue
        inputs = {pin: routed.canonical(net) for pin, net in pins.items() if pin not in outputs}
        if len(inputs) != len([pin for pin in directions[master] if directions[master][pin] == "input"]):
            continue
        index.setdefault(gate_key(master, inputs), pins[outputs[0]])
    progress(f"{len(index)} routed gates indexed by function and input sources")

    # Walk every register's inputs
    report = []
    unchanged = []
    flops = []
    for name in new_registers:
        master, pins = instances[name]
        q_pins = [pin for pin in pins if pin_direction(directions, master, pin) == "output"]
        for pin in q_pins:
            net = resolve(pins[pin])
            if net not in mapping:
                mapping[net] = ("new", new_net(net))
    for name, kind in registers:
        master, pins = instances[name]
        before = len(new_cells)
        data = build(pins["D"], name)
        if kind == "changed":
            current = routed.canonical(routed.pins[name]["D"])
            if data == ("routed", current):
                unchanged.append(name)
                report.append(f"{name:50s} changed  D unchanged in the routed database")
                continue
            connections.append((name, "D", *data))
        else:
            scan_master = master.replace("sg13g2_df", "sg13g2_sdf")
            if scan_master not in directions:
                sys.exit(f"cones: no scan twin {scan_master} for {name}")
            flops.append((name, scan_master))
            connections.append((name, "D", *data))
            for pin in pins:
                if pin == "D":
                    continue
                net = resolve(pins[pin])
                if pin_direction(directions, master, pin) == "output":
                    connections.append((name, pin, "new", mapping[net][1]))
                    continue
                # Clock and reset take a leaf of the tree that serves the same
                # net at the registers already placed
                leaves = set()
                for other, other_pin in users.get(net, []):
                    if other in routed.insts and other_pin == pin and routed.master(other).startswith("sg13g2_sdf"):
                        leaves.add(routed.pins[other][pin])
                if leaves:
                    connections.append((name, pin, "any", sorted(leaves)))
                else:
                    connections.append((name, pin, *build(net, name)))
        report.append(f"{name:50s} {kind:8s} {len(new_cells) - before} new gates")

    # Initial locations: each new cell at the mean of its neighbours, the
    # placed ones fixed; clock and reset pins do not pull
    movable = [cell for cell, master, origin in new_cells] + [name for name, master in flops]
    location = {name: routed.insts[name][1:3] for name in routed.insts}
    edges = collections.defaultdict(set)
    groups = collections.defaultdict(set)
    for cell, pin, kind, value in connections:
        if pin in ("CLK", "RESET_B"):
            continue
        if kind == "new":
            groups[value].add(cell)
            continue
        source = routed.drivers.get(value if kind == "routed" else value[0])
        if source and source[0] != "PORT":
            edges[cell].add(source[0])
    for cells in groups.values():
        for cell in cells:
            edges[cell].update(other for other in cells if other != cell)
    for sweep in range(100):
        for cell in movable:
            points = [location[other] for other in edges[cell] if other in location]
            if points:
                location[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    unplaced = [cell for cell in movable if cell not in location]
    if unplaced:
        sys.exit(f"cones: no placed neighbour for {', '.join(unplaced[:5])}")

    # Write the edits for the ECO script
    with open(args.edits, "w") as channel:
        channel.write("# Generated by eco/eco_cones.py\n")
        channel.write("set eco_cells {\n")
        for cell, master, origin in new_cells:
            x, y = location[cell]
            channel.write(f"  {{{cell} {master} {x:.2f} {y:.2f}}}\n")
        channel.write("}\nset eco_flops {\n")
        for name, master in flops:
            x, y = location[name]
            channel.write(f"  {{{{{escaped(name)}}} {master} {x:.2f} {y:.2f}}}\n")
        channel.write("}\nset eco_nets {\n")
        for net in sorted(new_nets):
            channel.write(f"  {{{escaped(net)}}}\n")
        channel.write("}\nset eco_connections {\n")
        for cell, pin, kind, value in connections:
            inst = routed.db_names.get(cell, escaped(cell))
            if kind == "new":
                target = f"{{{escaped(value)}}}"
            elif kind == "routed":
                target = "{" + " ".join(f"{{{routed.db_names[net]}}}" for net in routed.copies(value)) + "}"
                kind = "any"
            else:
                target = "{" + " ".join(f"{{{routed.db_names[net]}}}" for net in value) + "}"
            channel.write(f"  {{{{{inst}}} {pin} {kind} {target}}}\n")
        channel.write("}\n")

    # Summary
    masters = collections.Counter(master for cell, master, origin in new_cells)
    with open(args.report, "w") as channel:
        channel.write(f"registers         {len(registers)}, {len(changed_registers)} changed, {len(new_registers)} new\n")
        channel.write(f"D unchanged       {len(unchanged)}\n")
        channel.write(f"cone gates        {len(cone_of)}\n")
        channel.write(f"reused in place   {len(reused)}\n")
        channel.write(f"new gates         {len(new_cells)}\n")
        channel.write(f"new flops         {len(flops)}\n")
        channel.write(f"new nets          {len(new_nets)}\n")
        channel.write("new gates by cell " + ", ".join(f"{m} {n}" for m, n in masters.most_common()) + "\n")
        channel.write("\n".join(report) + "\n")
    progress(f"{len(cone_of)} cone gates, {len(reused)} reused, {len(new_cells)} new gates, "
             f"{len(flops)} new flops, {len(unchanged)} registers unchanged")


if __name__ == "__main__":
    main()
