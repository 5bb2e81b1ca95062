# Cone transplant for the blanking ECO

import argparse
import collections
import hashlib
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
        r'|\bfunction\s*:\s*"([^"]*)"'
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
            elif match.group(5) is not None and cell and pin:
                FUNCTIONS[cell][pin] = match.group(5)
    return directions, sequential


# Output functions of the combinational cells, as Liberty writes them
FUNCTIONS = collections.defaultdict(dict)

# Signatures: every net's value under the same random words at the leaves,
# one bit a pattern. Leaves are register and macro outputs, ports and ties,
# named alike in both netlists. Besides even patterns, blocks of patterns set
# each leaf with probability 1/8, 7/8, 1/32 and 31/32, so that address decodes
# and other rare terms are met: with even patterns alone, the decode of an
# unused address matched a routed net that differs only at other addresses.
BLOCK = 16384
PATTERNS = 6 * BLOCK
ALL = (1 << PATTERNS) - 1


def leaf_value(key):
    words = [int.from_bytes(hashlib.shake_256(f"{key}/{index}".encode()).digest(BLOCK // 8), "little")
             for index in range(7)]
    blocks = [words[0], words[1],
              words[2] & words[3] & words[4], words[2] | words[3] | words[4],
              words[2] & words[3] & words[4] & words[5] & words[6],
              words[2] | words[3] | words[4] | words[5] | words[6]]
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (index * BLOCK)
    return value


COMPILED = {}


def evaluate(master, pin, values, mask=None):
    mask = ALL if mask is None else mask
    key = (master, pin)
    if key not in COMPILED:
        text = FUNCTIONS[master][pin]
        if text.strip() in ("0", "1"):
            COMPILED[key] = text.strip() == "1"
            return mask if COMPILED[key] else 0
        expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
        if not re.fullmatch(r"[\w\s~&|^()]*", expression):
            raise ValueError(f"cannot read the function {text!r} of {master}/{pin}")
        COMPILED[key] = compile(expression, f"{master}/{pin}", "eval")
    if isinstance(COMPILED[key], bool):
        return mask if COMPILED[key] else 0
    return eval(COMPILED[key], {"__builtins__": {}}, values) & mask


# Value of each net named in wanted, through the drivers given by source(net):
# ("leaf", key), ("const", value) or ("gate", master, output pin, {pin: net})
def signatures(nets, source, memo):
    expanded = set()
    for start in nets:
        stack = [start]
        while stack:
            net = stack[-1]
            if net in memo:
                stack.pop()
                continue
            kind = source(net)
            if kind[0] == "leaf":
                memo[net] = leaf_value(kind[1])
            elif kind[0] == "const":
                memo[net] = kind[1]
            else:
                master, out_pin, inputs = kind[1], kind[2], kind[3]
                waiting = [n for n in inputs.values() if n not in memo]
                if waiting:
                    if net in expanded:
                        raise ValueError(f"combinational loop through {net}")
                    expanded.add(net)
                    stack.extend(waiting)
                    continue
                memo[net] = evaluate(master, out_pin, {pin: memo[n] for pin, n in inputs.items()})
            stack.pop()
    return memo


# Leaves of a net's cone, or None past the limit
def support(net, source, memo, limit):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        kind = source(current)
        if kind[0] == "leaf":
            memo[current] = frozenset([kind[1]])
        elif kind[0] == "const":
            memo[current] = frozenset()
        else:
            waiting = [n for n in kind[3].values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            found = set()
            for n in kind[3].values():
                if memo[n] is None:
                    found = None
                    break
                found |= memo[n]
            memo[current] = None if found is None or len(found) > limit else frozenset(found)
        stack.pop()
    return memo[net]


# A net's value on every assignment of the given leaves
def exhaustive(net, source, leaves):
    count = 1 << len(leaves)
    mask = (1 << count) - 1
    values = {}
    for index, key in enumerate(sorted(leaves)):
        half = 1 << index
        unit = ((1 << half) - 1) << half
        values[key] = unit * (mask // ((1 << (2 * half)) - 1))
    memo = {}
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        kind = source(current)
        if kind[0] == "leaf":
            memo[current] = values[kind[1]]
        elif kind[0] == "const":
            memo[current] = mask if kind[1] else 0
        else:
            waiting = [n for n in kind[3].values() if n not in memo]
            if waiting:
                stack.extend(waiting)
                continue
            memo[current] = evaluate(kind[1], kind[2], {pin: memo[n] for pin, n in kind[3].items()}, mask)
        stack.pop()
    return memo[net], mask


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
        self.tainted = set()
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
                elif fields[0] == "B" and fields[4] not in ("POWER", "GROUND"):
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
                    if self.pins[inst]["X"] not in self.tainted:
                        found.append(self.pins[inst]["X"])
        return found


def is_buffer(master):
    return re.match(r"sg13g2_(buf_\d+|dlygate\w+)$", master) is not None


def shared_scope(first, second):
    count = 0
    for a, b in zip(first.split(".")[:-1], second.split(".")[:-1]):
        if a != b:
            break
        count += 1
    return count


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
    parser.add_argument("--write-registers", action="store_true",
                        help="write the register list that the signatures give, and stop")
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    progress(f"{len(directions)} cells in {len(args.liberty)} Liberty files, {len(sequential)} sequential")
    instances, port_bits, aliases = read_netlist(args.netlist, directions)
    progress(f"{len(instances)} instances in {args.netlist}")
    routed = Routed(args.routed)
    progress(f"{len(routed.insts)} instances in {args.routed}")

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


    # Signatures of every routed net and of every patched net
    def routed_source(net):
        source = routed.drivers.get(net)
        if source is None:
            raise KeyError(f"the routed net {net} has no driver")
        inst, pin = source
        if inst == "PORT":
            return ("leaf", f"port:{pin}")
        master = routed.master(inst)
        if master in sequential or pin not in FUNCTIONS.get(master, {}):
            return ("leaf", f"pin:{inst}/{pin}")
        inputs = {p: n for p, n in routed.pins[inst].items()
                  if pin_direction(directions, master, p) == "input"}
        return ("gate", master, pin, inputs)

    def patched_source(bit):
        if bit in ("1'b0", "1'b1"):
            return ("const", ALL if bit == "1'b1" else 0)
        source = drivers.get(bit)
        if source is None:
            raise KeyError(f"the patched net {bit} has no driver")
        inst, pin = source
        if inst == "PORT":
            return ("leaf", f"port:{bit}")
        master, pins = instances[inst]
        if master in sequential or pin not in FUNCTIONS.get(master, {}):
            return ("leaf", f"pin:{inst}/{pin}")
        inputs = {p: resolve(n) for p, n in pins.items()
                  if pin_direction(directions, master, p) == "input"}
        return ("gate", master, pin, inputs)

    routed_sig = signatures([net for net in routed.drivers], routed_source, {})
    by_signature = collections.defaultdict(list)
    for net, value in routed_sig.items():
        by_signature[value].append(net)
    progress(f"{len(routed_sig)} routed nets simulated on {PATTERNS} patterns, "
             f"{len(by_signature)} distinct functions")
    patched_sig = signatures(list(drivers), patched_source, {})
    progress(f"{len(patched_sig)} patched nets simulated")

    # Equal signatures are confirmed on every assignment of the leaves where
    # the two cones together have at most 20. Where both have more, the
    # signature stands; a small cone against a large one is refused.
    support_limit = 20
    patched_support = {}
    routed_support = {}
    proofs = collections.Counter()

    def same(patched_net, routed_net, invert=False):
        first = support(patched_net, patched_source, patched_support, support_limit)
        second = support(routed_net, routed_source, routed_support, support_limit)
        if first is None and second is None:
            proofs["sampled"] += 1
            return True
        # A small cone is never taken as equal to one that it cannot be
        # compared with exhaustively
        if first is None or second is None or len(first | second) > support_limit:
            proofs["refuted"] += 1
            return False
        leaves = first | second
        ours, mask = exhaustive(patched_net, patched_source, leaves)
        theirs, mask = exhaustive(routed_net, routed_source, leaves)
        equal = ours == ((theirs ^ mask) if invert else theirs)
        proofs["proved" if equal else "refuted"] += 1
        return equal

    # Changed registers: a register of the patched netlist whose next state
    # differs from the routed register of the same name; new: not in the
    # routed top. A clock gate or a reset that differs is not handled.
    derived = []
    faults = []
    for name in sorted(instances):
        master, pins = instances[name]
        if master not in sequential:
            continue
        if "D" not in pins:
            if name in routed.insts:
                for pin, bit in pins.items():
                    if pin_direction(directions, master, pin) != "input":
                        continue
                    net = routed.pins[name].get(pin)
                    if net is None or patched_sig[resolve(bit)] != routed_sig[net]:
                        faults.append(f"the clock gate {name} changes at {pin}")
            continue
        if name not in routed.insts:
            derived.append((name, "new"))
            continue
        for pin in ("RESET_B", "SET_B"):
            if pin in pins and patched_sig[resolve(pins[pin])] != routed_sig[routed.pins[name][pin]]:
                faults.append(f"the register {name} changes at {pin}")
        if (patched_sig[resolve(pins["D"])] != routed_sig[routed.pins[name]["D"]]
                or not same(resolve(pins["D"]), routed.pins[name]["D"])):
            derived.append((name, "changed"))
    if faults:
        sys.exit("cones: " + "; ".join(faults[:10]))
    progress(f"{len(derived)} registers to patch: "
             f"{sum(kind == 'changed' for name, kind in derived)} changed, "
             f"{sum(kind == 'new' for name, kind in derived)} new")
    if args.write_registers:
        with open(args.registers, "w") as channel:
            channel.write("# Registers that the blanking patch adds or whose next state it changes,\n"
                          "# found by eco/eco_cones.py --write-registers (generated, do not edit)\n")
            for name, kind in derived:
                channel.write(f"{name:50s} {kind}\n")
        return

    # The committed list must be what the signatures give
    registers = []
    with open(args.registers) as channel:
        for line in channel:
            line = line.split("#")[0].strip()
            if not line:
                continue
            name, kind = line.split()
            registers.append((name, kind))
    if not registers:
        sys.exit("cones: the register list is empty")
    if sorted(registers) != sorted(derived):
        missing = sorted(set(derived) - set(registers))
        extra = sorted(set(registers) - set(derived))
        sys.exit(f"cones: the register list differs from the signatures: "
                 f"{len(missing)} missing (first {missing[:3]}), {len(extra)} not changed (first {extra[:3]})")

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
    matched = set()
    inverted = set()
    counter = [0]
    alternates = {}
    owner = {}
    leaf_scores = {}

    # Of the routed nets with one function, the one driven by a gate rather
    # than a buffer; the others stay candidates for the join
    def choose(nets):
        ranked = sorted(nets, key=lambda net: (routed.canonical(net) != net, net))
        alternates[ranked[0]] = ranked
        return ranked[0]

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
            # A net whose function a routed net already computes is taken
            # from the routed top, and its cone is not walked
            value = patched_sig[current]
            equal = [net for net in by_signature.get(value, []) if same(current, net)]
            if equal:
                mapping[current] = ("routed", choose(equal))
                matched.add(current)
                stack.pop()
                continue
            inverse = [net for net in by_signature.get(ALL ^ value, []) if same(current, net, invert=True)]
            if inverse:
                counter[0] += 1
                cell = f"eco_blank_{counter[0]}"
                new_cells.append((cell, "sg13g2_inv_1", "complement"))
                owner[cell] = register
                connections.append((cell, "A", "routed", choose(inverse)))
                net = new_net()
                connections.append((cell, "Y", "new", net))
                mapping[current] = ("new", net)
                inverted.add(current)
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
                if key in index and index[key] not in routed.tainted:
                    mapping[current] = ("routed", index[key])
                    reused.add(inst)
                    continue
            outputs = [pin for pin in pins if pin_direction(directions, master, pin) == "output"]
            counter[0] += 1
            cell = f"eco_blank_{counter[0]}"
            new_cells.append((cell, master, inst))
            owner[cell] = register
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
    # A changed register keeps as much of its routed cone as still serves:
    # walking down from D, a routed gate of the patched gate's family whose
    # output feeds only this cone is kept, and each of its inputs that
    # computes the wrong function is followed in turn, or rewired to new
    # logic where the two netlists part
    paired = set()
    rewired = []

    def buffer_depth(net):
        depth = 0
        while net in routed.drivers and routed.drivers[net][0] != "PORT":
            inst = routed.drivers[net][0]
            if not is_buffer(routed.master(inst)):
                break
            net = routed.pins[inst]["A"]
            depth += 1
        return depth

    def live_loads(net):
        return [(inst, pin) for inst, pin in routed.loads.get(net, [])
                if inst == "PORT" or "antenna" not in routed.master(inst)]

    def patched_gate(net):
        source = drivers.get(net)
        if source is None or source[0] == "PORT":
            return None
        master = instances[source[0]][0]
        if master in sequential or source[1] not in FUNCTIONS.get(master, {}):
            return None
        return source[0]

    def routed_gate(net):
        source = routed.drivers.get(net)
        if source is None or source[0] == "PORT":
            return None
        master = routed.master(source[0])
        if master in sequential or source[1] not in FUNCTIONS.get(master, {}):
            return None
        return source[0]

    def rewire(patched_net, routed_net, register, sink, dry=False):
        patched_net = resolve(patched_net)
        if patched_sig[patched_net] == routed_sig[routed_net] and same(patched_net, routed_net):
            return
        gate = patched_gate(patched_net)
        other = routed_gate(routed_net)
        single = len(live_loads(routed_net)) == 1
        if gate and is_buffer(instances[gate][0]):
            rewire(instances[gate][1]["A"], routed_net, register, sink, dry)
            return
        if other and single and is_buffer(routed.master(other)) and other not in paired:
            paired.add(other)
            rewire(patched_net, routed.pins[other]["A"], register, (other, "A"), dry)
            return
        if (gate and other and single and other not in paired
                and family(instances[gate][0]) == family(routed.master(other))):
            paired.add(other)
            master = instances[gate][0]
            patched_inputs = {pin: resolve(net) for pin, net in instances[gate][1].items()
                              if pin_direction(directions, master, pin) == "input"}
            routed_inputs = {pin: net for pin, net in routed.pins[other].items()
                             if pin_direction(directions, routed.master(other), pin) == "input"}
            kind = family(master).replace("sg13g2_", "")
            if re.match(r"(nand|nor|and|or|xor|xnor)\d$", kind):
                groups = [sorted(patched_inputs)]
            else:
                groups = [sorted(group) for group in SWAPPABLE.get(kind, [])]
            grouped = set(pin for group in groups for pin in group)
            groups += [[pin] for pin in sorted(patched_inputs) if pin not in grouped]
            for group in groups:
                free = list(group)
                pending = []
                for pin in group:
                    alike = [q for q in free if routed_sig[routed_inputs[q]] == patched_sig[patched_inputs[pin]]
                             and same(patched_inputs[pin], routed_inputs[q])]
                    if alike:
                        free.remove(alike[0])
                    else:
                        pending.append(pin)
                for pin, q in zip(pending, free):
                    rewire(patched_inputs[pin], routed_inputs[q], register, (other, q), dry)
            return
        # A routed gate with one input fewer than its patched twin is kept,
        # and the least buffered of its inputs takes a new two-input gate
        # that adds the extra term, so the late inputs keep their taps
        if gate and other and single and other not in paired:
            kind = family(instances[gate][0]).replace("sg13g2_", "")
            routed_kind = family(routed.master(other)).replace("sg13g2_", "")
            match = re.fullmatch(r"(nand|and|nor|or)(\d)", kind)
            if match and routed_kind == f"{match.group(1)}{int(match.group(2)) - 1}":
                patched_inputs = [resolve(net) for pin, net in sorted(instances[gate][1].items())
                                  if pin_direction(directions, instances[gate][0], pin) == "input"]
                routed_inputs = {pin: net for pin, net in routed.pins[other].items()
                                 if pin_direction(directions, routed.master(other), pin) == "input"}
                choice = None
                for pin in sorted(routed_inputs, key=lambda q: (buffer_depth(routed_inputs[q]), q)):
                    left = list(patched_inputs)
                    fits = True
                    for q, net in routed_inputs.items():
                        if q == pin:
                            continue
                        alike = [n for n in left if patched_sig[n] == routed_sig[net] and same(n, net)]
                        if not alike:
                            fits = False
                            break
                        left.remove(alike[0])
                    if fits:
                        kept = [n for n in left if patched_sig[n] == routed_sig[routed_inputs[pin]]
                                and same(n, routed_inputs[pin])]
                        if kept:
                            left.remove(kept[0])
                            choice = (pin, left[0])
                            break
                if choice:
                    paired.add(other)
                    if dry:
                        return
                    pin, extra = choice
                    counter[0] += 1
                    cell = f"eco_blank_{counter[0]}"
                    joiner = "sg13g2_and2_1" if match.group(1) in ("and", "nand") else "sg13g2_or2_1"
                    new_cells.append((cell, joiner, "split"))
                    owner[cell] = register
                    connections.append((cell, "A", "routed", routed_inputs[pin]))
                    connections.append((cell, "B", *build(extra, register)))
                    net = new_net()
                    connections.append((cell, "X", "new", net))
                    connections.append((other, pin, "new", net))
                    owner[other] = register
                    rewired.append((other, pin))
                    return
        if dry:
            return
        data = build(patched_net, register)
        connections.append((sink[0], sink[1], *data))
        owner[sink[0]] = register
        rewired.append(sink)

    # A kept gate's output takes a new function, so neither it nor a buffer
    # behind it may stand for its old function anywhere else
    for name, kind in registers:
        if kind == "changed":
            rewire(instances[name][1]["D"], routed.pins[name]["D"], name, (name, "D"), dry=True)
    tainted = set()
    for gate in paired:
        for pin, net in routed.pins[gate].items():
            if pin_direction(directions, routed.master(gate), pin) == "output":
                tainted.add(net)
    for value in list(by_signature):
        kept = [net for net in by_signature[value] if net not in tainted]
        if kept:
            by_signature[value] = kept
        else:
            del by_signature[value]
    routed.tainted = tainted
    progress(f"{len(paired)} routed gates to keep with new inputs, {len(tainted)} nets left out of matching")
    paired.clear()

    for name, kind in registers:
        master, pins = instances[name]
        before = len(new_cells)
        if kind == "changed":
            rewire(pins["D"], routed.pins[name]["D"], name, (name, "D"))
        else:
            data = build(pins["D"], name)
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
                # Of those, the leaves that serve the flop's own unit, so
                # that it shares their clock arrival and scan neighbours
                leaves = set()
                best_score = -1
                for other, other_pin in users.get(net, []):
                    if other in routed.insts and other_pin == pin and routed.master(other).startswith("sg13g2_sdf"):
                        score = shared_scope(name, other)
                        leaf_net = routed.pins[other][pin]
                        scores = leaf_scores.setdefault(name, {}) if pin == "CLK" else {}
                        scores[leaf_net] = max(score, scores.get(leaf_net, -1))
                        if score > best_score:
                            leaves, best_score = set(), score
                        if score == best_score:
                            leaves.add(leaf_net)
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
        # A macro's origin is not where its pin lies, so macros do not pull
        source = routed.drivers.get(value if kind == "routed" else value[0])
        if source and source[0] != "PORT" and routed.master(source[0]).startswith("sg13g2_"):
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

    # Each new flop goes to the middle of the clock leaf nearest to it and
    # takes that leaf alone, so that its clock arrives as its neighbours' do;
    # the gates then settle around the flops
    sinks = collections.defaultdict(list)
    for inst, pins in routed.pins.items():
        if "CLK" in pins and routed.master(inst).startswith("sg13g2_sdf"):
            sinks[pins["CLK"]].append(routed.insts[inst][1:3])
    centre = {leaf: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
              for leaf, points in sinks.items()}
    # The leaves of the flop's own unit come first, and of those the nearest
    # with room under the fanout limit of 8; a full one is copied when the
    # flop is joined
    flop_names = set(name for name, master in flops)
    taken = collections.Counter()
    for index, (cell, pin, kind, value) in enumerate(connections):
        if cell in flop_names and pin == "CLK" and kind == "any":
            here = location[cell]
            scores = leaf_scores[cell]

            def rank(net):
                full = len(live_loads(net)) + taken[net] >= 8
                return (-scores[net], full, abs(centre[net][0] - here[0]) + abs(centre[net][1] - here[1]))

            chosen = min((net for net in scores if net in centre), key=rank)
            taken[chosen] += 1
            location[cell] = centre[chosen]
            connections[index] = (cell, pin, kind, [chosen])
    gates = [cell for cell in movable if cell not in flop_names]
    for sweep in range(100):
        for cell in gates:
            points = [location[other] for other in edges[cell] if other in location]
            if points:
                location[cell] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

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
                nets = []
                for alternate in alternates.get(value, [value]):
                    nets.extend(net for net in routed.copies(alternate) if net not in nets)
                target = "{" + " ".join(f"{{{routed.db_names[net]}}}" for net in nets) + "}"
                kind = "any"
            else:
                target = "{" + " ".join(f"{{{routed.db_names[net]}}}" for net in value) + "}"
            register = owner.get(cell, cell)
            channel.write(f"  {{{{{inst}}} {pin} {kind} {target} {{{routed.db_names.get(register, escaped(register))}}}}}\n")
        channel.write("}\n")

    # Summary
    masters = collections.Counter(master for cell, master, origin in new_cells)
    with open(args.report, "w") as channel:
        channel.write(f"registers         {len(registers)}, {len(changed_registers)} changed, {len(new_registers)} new\n")
        channel.write(f"D unchanged       {len(unchanged)}\n")
        channel.write(f"cone gates        {len(cone_of)}\n")
        channel.write(f"reused in place   {len(reused)}\n")
        channel.write(f"nets matched      {len(matched)} by function, {len(inverted)} by complement\n")
        channel.write(f"routed gates kept {len(paired)}, {len(rewired)} pins rewired\n")
        channel.write(f"equal signatures  {proofs['proved']} proved on every leaf assignment, "
                      f"{proofs['refuted']} refuted, {proofs['sampled']} resting on the patterns\n")
        channel.write(f"new gates         {len(new_cells)}\n")
        channel.write(f"new flops         {len(flops)}\n")
        channel.write(f"new nets          {len(new_nets)}\n")
        channel.write("new gates by cell " + ", ".join(f"{m} {n}" for m, n in masters.most_common()) + "\n")
        channel.write("\n".join(report) + "\n")
    progress(f"{len(matched)} nets matched by function, {len(inverted)} by complement; equal signatures "
             f"{proofs['proved']} proved, {proofs['refuted']} refuted, {proofs['sampled']} sampled")
    progress(f"{len(cone_of)} cone gates, {len(reused)} reused, {len(new_cells)} new gates, "
             f"{len(flops)} new flops, {len(unchanged)} registers unchanged")


if __name__ == "__main__":
    main()
