"""Capacitance of routed wire on each layer, from a level's extraction

Reads a routed database and its nominal SPEF (capacitance unit 1 pF), takes
each signal net's routed length on each layer from its wire, and gives the
extracted capacitance per micron of the layers that carry most of a net:
for the nets with more than half their length on a layer, the extracted
capacitance, less that of their other layers at the figures below, over their
length on that layer. The flow's wire estimates (flow/rc.tcl) take their
measured figures from this script.

    openroad -no_init -no_splash -python -exit scripts/rc_correlation.py \
        build/hst_top/final.odb build/hst_top/final_typ_1p20V_25C.spef
"""

import sys

import numpy as np
import odb
from openroad import Design, Tech

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
# fF per um used for the other layers of a net, near what this script reads
OTHER = {"Metal2": 0.14, "Metal3": 0.18, "Metal4": 0.155, "Metal5": 0.17,
         "TopMetal1": 0.14, "TopMetal2": 0.11}
MIN_LENGTH = 30.0
MIN_NETS = 10


def spef_caps(path):
    """Total capacitance in fF of each net of a SPEF, by name"""
    names = {}
    caps = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                words = line.split()
                if len(words) == 2 and words[0].startswith("*"):
                    names[words[0]] = words[1]
                    continue
                if not words:
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                if len(words) != 3:
                    sys.exit(f"unparsed line in {path}: {line.strip()}")
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * 1000.0
    if unit != ["1", "PF"] and unit != ["1.0", "PF"]:
        sys.exit(f"{path}: capacitance unit {unit}, not the nominal 1 PF")
    if not caps:
        sys.exit(f"{path}: no nets read")
    return caps


def wire_lengths(wire):
    """Routed length in um on each layer, and the number of vias"""
    lengths = {}
    vias = 0
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    previous = None
    paths = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION,
             odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in paths:
            layer = decoder.getLayer().getName()
            previous = None
        elif op in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            vias += 1
            layer = decoder.getLayer().getName()
        elif op in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if previous is not None:
                step = (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / 1000.0
                lengths[layer] = lengths.get(layer, 0.0) + step
            previous = (point[0], point[1])
    return lengths, vias


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rc_correlation.py DATABASE SPEF")
    caps = spef_caps(sys.argv[2])
    tech = Tech()
    design = Design(tech)
    design.readDb(sys.argv[1])
    rows = []
    extracted = []
    for net in design.getBlock().getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        name = net.getName().replace("\\", "")
        if name not in caps:
            continue
        lengths, _ = wire_lengths(net.getWire())
        row = [lengths.get(layer, 0.0) for layer in LAYERS]
        if sum(row) < MIN_LENGTH:
            continue
        rows.append(row)
        extracted.append(caps[name])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} routed nets matched the SPEF")
    lengths = np.array(rows)
    extracted = np.array(extracted)
    print(f"nets {len(rows)} of {MIN_LENGTH:.0f} um or more; routed mm "
          + " ".join(f"{layer} {lengths[:, i].sum() / 1000:.1f}" for i, layer in enumerate(LAYERS)))
    other = np.array([OTHER[layer] for layer in LAYERS])
    for i, layer in enumerate(LAYERS):
        share = lengths[:, i] / lengths.sum(axis=1)
        chosen = share > 0.5
        if chosen.sum() < MIN_NETS:
            print(f"{layer:<10} {chosen.sum()} nets, too few")
            continue
        rest = lengths[chosen] @ np.where(np.arange(len(LAYERS)) == i, 0.0, other)
        per_um = (extracted[chosen].sum() - rest.sum()) / lengths[chosen, i].sum()
        print(f"{layer:<10} {chosen.sum():5d} nets  {per_um:.4f} fF/um")


main()
