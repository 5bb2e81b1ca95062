# Scan stitching by location

import fnmatch
import os
import sys

sys.path.insert(0, "flow")
import odb  # noqa: E402
from floorplan_common import Floorplan, plain_name, progress  # noqa: E402

plan = Floorplan("gplace")
block = plan.block
chains = [line.split() for line in plan.words("scan_chains") if line]
first_stages = plan.words("synchronizer_first_stages")
bin_size = plan.to_dbu(plan.number("scan_bin"))
band_gap = plan.to_dbu(plan.number("scan_band_gap"))


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        raise RuntimeError(f"no port {name}")
    return bterm


# Trace a clock pin back through clock gates and buffers to its port
def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        bterms = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if bterms:
            return bterms[0].getName()
        drivers = [each for each in net.getITerms() if each.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        inputs = [each for each in inst.getITerms() if each.isInputSignal() and each.getNet() is not None
                  and each.getMTerm().getName() in ("CLK", "A")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


# Collect the scan flops of each clock
flops = {}
for inst in block.getInsts():
    shift_in = inst.findITerm("SCD")
    if shift_in is None or inst.getMaster().getName().startswith("sg13g2_slgcp"):
        continue
    if shift_in.getNet() is not None:
        raise RuntimeError(f"{plain_name(inst)} already has shift data")
    root = clock_root(inst.findITerm("CLK"))
    flops.setdefault(root, []).append(inst)
for root, members in flops.items():
    progress(f"{len(members)} scan flops on {root}")
unknown = [root for root in flops if root not in {clock for clock, _ in chains}]
if unknown:
    raise RuntimeError(f"scan flops on clocks without a chain: {unknown}")


# Free an output port from the tie cell that drives it
def release(bterm):
    old = bterm.getNet()
    if old is None:
        return
    bterm.disconnect()
    loads = list(old.getITerms())
    if list(old.getBTerms()) or any(not each.getInst().getMaster().getName().startswith("sg13g2_tie")
                                    for each in loads):
        return
    for iterm in loads:
        odb.dbInst.destroy(iterm.getInst())
    odb.dbNet.destroy(old)


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_centre(bterm):
    box = bterm.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def is_reset(inst):
    reset = inst.findITerm("RESET_B")
    net = reset.getNet() if reset is not None else None
    if net is None:
        return False
    drivers = [each for each in net.getITerms() if each.isOutputSignal()]
    return bool(list(net.getBTerms())) or any(
        not each.getInst().getMaster().getName().startswith("sg13g2_tie") for each in drivers)


def is_first_stage(inst):
    name = plain_name(inst)
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in first_stages if pattern)


# Snake through bins along the sweep, turning back in every other bin
def snake(group, along, forward):
    def key(inst):
        position = centre(inst)
        step = position[along] // bin_size
        step = step if forward else -step
        side = position[1 - along] if step % 2 == 0 else -position[1 - along]
        return step, side
    return sorted(group, key=key)


# End a chain on a flop that is reset, so that scan_out is known after reset
# in functional mode, and never on a synchronizer's first stage
def end_on_reset(order):
    if order and (is_first_stage(order[-1]) or not is_reset(order[-1])):
        swap = next(i for i in range(len(order) - 2, -1, -1)
                    if not is_first_stage(order[i]) and is_reset(order[i]))
        order[-1], order[swap] = order[swap], order[-1]


# Connect shift data from a net through every flop to an output port
def connect_chain(source, order, start, port, index):
    length = 0
    previous = start
    for inst in order:
        inst.findITerm("SCD").connect(source)
        here = centre(inst)
        length += abs(here[0] - previous[0]) + abs(here[1] - previous[1])
        previous = here
        output = inst.findITerm("Q")
        source = output.getNet()
        if source is None:
            source = odb.dbNet_create(block, f"scan_{index}_{plain_name(inst)}")
            output.connect(source)
    release(port)
    port.connect(source)
    end_point = pin_centre(port)
    return length + abs(end_point[0] - previous[0]) + abs(end_point[1] - previous[1])


# Find the hardened blocks' chains that pass through to an output port, with
# the buffers that placement put on the way
def block_chains():
    found = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        net = bterm.getNet()
        if not name.startswith("scan_out[") or net is None:
            continue
        buffers = []
        while True:
            drivers = [each for each in net.getITerms() if each.isOutputSignal()]
            if len(drivers) != 1:
                break
            inst = drivers[0].getInst()
            if inst.getMaster().isBlock():
                found.append((int(name[len("scan_out["):-1]), bterm, drivers[0], buffers))
                break
            loads = [each for each in net.getITerms() if each.isInputSignal()]
            if not inst.getMaster().getName().startswith("sg13g2_buf") or len(loads) + len(list(net.getBTerms())) != 1:
                break
            buffers.append(inst)
            net = inst.findITerm("A").getNet()
    return sorted(found, key=lambda each: each[0])


# Take out the buffers between a block's scan_out and its port
def unbuffer(bterm, buffers):
    bterm.disconnect()
    for inst in buffers:
        output = inst.findITerm("X").getNet()
        odb.dbInst.destroy(inst)
        if output is not None and not list(output.getITerms()) and not list(output.getBTerms()):
            odb.dbNet.destroy(output)


total_length = 0

# Lengthen each block chain with the top's flops from the strip above its
# block, between the block's scan_out and the port, so that every chain of
# the clock holds about the same number of flops. Top flops ahead of a block
# chain would drive the block's scan_in, which equivalence compares with the
# RTL's port connection.
tail_clock = plan.tcl("expr {[info exists block_chain_clock] ? $block_chain_clock : {}}")
passing = block_chains() if tail_clock else []
if passing:
    tail_block_flops = int(plan.number("block_chain_flops"))
    own_chains = [index for clock, index in chains if clock == tail_clock]
    count = len(passing) + len(own_chains)
    target = round((len(flops[tail_clock]) + len(passing) * tail_block_flops) / count)
    tail_size = target - tail_block_flops
    if tail_size < 0 or tail_size * len(passing) > len(flops[tail_clock]):
        raise RuntimeError(f"no tail of top flops fits: target {target}, block chains of {tail_block_flops}")
    taken = set()
    instances = {}
    for index, bterm, output, buffers in passing:
        instances.setdefault(output.getInst().getName(), []).append((index, bterm, output, buffers))
    for name in sorted(instances, key=lambda each: block.findInst(each).getBBox().xMin()):
        box = block.findInst(name).getBBox()
        members = sorted(instances[name], key=lambda each: each[2].getBBox().xMin())

        # Take the flops nearest above the block, then split them west to east
        above = [inst for inst in flops[tail_clock] if inst.getName() not in taken
                 and centre(inst)[1] > box.yMax() and box.xMin() <= centre(inst)[0] <= box.xMax()]
        above.sort(key=lambda inst: (centre(inst)[1], centre(inst)[0]))
        group = above[:tail_size * len(members)]
        if len(group) < tail_size * len(members):
            raise RuntimeError(f"only {len(above)} top flops above {name}")
        group.sort(key=lambda inst: centre(inst)[0])
        for part, (index, bterm, output, buffers) in enumerate(members):
            order = snake(group[part * tail_size:(part + 1) * tail_size], 0, True)
            end_on_reset(order)
            taken.update(inst.getName() for inst in order)
            unbuffer(bterm, buffers)
            source = output.getNet()
            box_pin = output.getBBox()
            start = ((box_pin.xMin() + box_pin.xMax()) // 2, (box_pin.yMin() + box_pin.yMax()) // 2)
            length = connect_chain(source, order, start, bterm, index)
            total_length += length
            plan.report(f"chain {index:<3} {tail_clock:<9} {len(order):>5} flops, {plan.to_um(length):>8.0f} um, "
                        f"{plain_name(order[0])} to {plain_name(order[-1])}, after {name}/"
                        f"{output.getMTerm().getName()}")
    flops[tail_clock] = [inst for inst in flops[tail_clock] if inst.getName() not in taken]

for clock in sorted(flops):
    indices = [int(index) for each_clock, index in chains if each_clock == clock]
    ins = {index: port_net(f"scan_in[{index}]") for index in indices}
    outs = {index: port_net(f"scan_out[{index}]") for index in indices}

    # Sweep from the shift inputs towards the shift outputs
    start = [sum(pin_centre(ins[i])[axis] for i in indices) / len(indices) for axis in (0, 1)]
    end = [sum(pin_centre(outs[i])[axis] for i in indices) / len(indices) for axis in (0, 1)]
    along = 0 if abs(end[0] - start[0]) > abs(end[1] - start[1]) else 1
    across = 1 - along
    forward = end[along] >= start[along]

    # Split the flops across the sweep into one group a chain, in pin order
    members = sorted(flops[clock], key=lambda inst: centre(inst)[across])
    indices.sort(key=lambda i: pin_centre(ins[i])[across])
    size = -(-len(members) // len(indices))
    for part, index in enumerate(indices):
        group = members[part * size:(part + 1) * size]

        # Split the group at wide gaps across the sweep, then snake through
        # bins along the sweep, turning back in every other band
        group.sort(key=lambda inst: centre(inst)[across])
        bands = [[group[0]]] if group else []
        for inst in group[1:]:
            if centre(inst)[across] - centre(bands[-1][-1])[across] > band_gap:
                bands.append([])
            bands[-1].append(inst)
        order = []
        for number, band in enumerate(bands):
            order += snake(band, along, forward if number % 2 == 0 else not forward)
        end_on_reset(order)

        # Connect shift data from the port through every flop
        source = ins[index].getNet()
        if source is None:
            source = odb.dbNet_create(block, f"scan_in_{index}")
            ins[index].connect(source)
        length = connect_chain(source, order, pin_centre(ins[index]), outs[index], index)
        total_length += length
        plan.report(f"chain {index:<3} {clock:<9} {len(order):>5} flops, {plan.to_um(length):>8.0f} um, "
                    f"{plain_name(order[0])} to {plain_name(order[-1])}")

plan.report(f"chains            {len(chains)}, {plan.to_um(total_length):.0f} um in all")
plan.write("stitch")
progress("stitching done")
