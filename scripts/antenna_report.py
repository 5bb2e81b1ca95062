"""Antenna report of the strict deck"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET

CATEGORIES = (
    ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
    + [f"Ant.{rule}_{layer}" for rule in "be"
       for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
    + [f"Ant.{rule}_{layer}" for rule in "df"
       for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
)
STEP_RATIO = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
POLYGON = re.compile(r"^polygon: \((.*)\)$")
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
FINAL_RULE = "Executing rule Ant.i"

# Gates of the self-test's cases, by origin in um: flagged or not
CASES = {"open": (0.0, True), "protected": (60.0, False), "late": (120.0, True)}


def fail(message):
    print(f"antenna: FAIL {message}")
    sys.exit(1)


def read_markers(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail(f"{path} has no categories or items section")
    names = {category.findtext("name") for category in categories}
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"{path} lacks the rules {', '.join(missing)}, so the deck did not run whole")

    # one entry a gate: the rules it breaks and its ratios
    gates = {}
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            fail(f"unknown rule {category!r} in {path}")
        shape = None
        ratios = {}
        for value in item.find("values") if item.find("values") is not None else []:
            text = value.text or ""
            if POLYGON.match(text):
                shape = POLYGON.match(text).group(1)
            elif VALUE.match(text):
                name, number = VALUE.match(text).groups()
                ratios[name] = float(number)
            else:
                fail(f"unparsed marker value {text!r} in {path}")
        if shape is None:
            fail(f"a {category} marker in {path} has no polygon")
        cell = (item.findtext("cell") or "").strip("'")
        gate = gates.setdefault(shape, {"rules": [], "ratios": {}, "cell": cell})
        gate["rules"].append(category)
        gate["ratios"].update(ratios)
    return gates, (root.findtext("top-cell") or "").strip("'")


def corner(shape):
    points = [tuple(float(number) for number in point.split(",")) for point in shape.split(";")]
    return min(x for x, _ in points), min(y for _, y in points)


def describe(shape, gate):
    first = gate["rules"][0]
    step = first.split("_", 1)[1] if "_" in first else None
    ratio = gate["ratios"].get(STEP_RATIO.get(step, ""), None)
    figure = f", ratio {ratio:.1f}" if ratio is not None else ""
    x, y = corner(shape)
    return f"gate at ({x:.3f}, {y:.3f}) um in {gate['cell']}: {' '.join(gate['rules'])}{figure}"


def owners(db_path, points):
    # top-level instances over each marker, with the marker in their own coordinates
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, db_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    found = {point: [] for point in points}
    for inst in block.getInsts():
        box = inst.getBBox()
        for point in points:
            x, y = round(point[0] * dbu), round(point[1] * dbu)
            if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
                local = odb.Point(x, y)
                transform = inst.getTransform()
                transform.invert()
                transform.apply(local)
                found[point].append(f"{inst.getName()} ({inst.getMaster().getName()}) "
                                    f"at ({local.getX() / dbu:.3f}, {local.getY() / dbu:.3f})")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the deck's lyrdb")
    parser.add_argument("log", help="the deck's log")
    parser.add_argument("--cases", action="store_true", help="judge the self-test's cases")
    parser.add_argument("--db", help="database to name the instances over each marker")
    args = parser.parse_args()

    try:
        with open(args.log) as log:
            text = log.read()
    except OSError as error:
        fail(f"cannot read {args.log}: {error}")
    if "ERROR:" in text:
        fail(f"the deck stopped on an error, see {args.log}")
    if FINAL_RULE not in text:
        fail(f"{args.log} does not reach the last rule")
    gates, top = read_markers(args.report)
    print(f"antenna: {len(gates)} gates over their limits in {args.report}")

    # self-test: exactly the unprotected cases
    if args.cases:
        flagged = {round(corner(shape)[0] - 0.435, 3) for shape in gates}
        for name, (origin, expected) in CASES.items():
            if (origin in flagged) != expected:
                fail(f"case {name} {'passed' if expected else 'was flagged'}")
            print(f"antenna: case {name} {'flagged' if expected else 'passes'}")
        extra = flagged - {origin for origin, _ in CASES.values()}
        if extra:
            fail(f"markers away from every case at x = {sorted(extra)}")
        print("antenna: PASS self-test")
        return

    # markers in a cell below the top carry that cell's coordinates
    at_top = [corner(shape) for shape, gate in gates.items() if gate["cell"] == top]
    named = owners(args.db, at_top) if args.db and at_top else {}
    for shape, gate in sorted(gates.items(), key=lambda entry: corner(entry[0])):
        print(f"antenna: FAIL {describe(shape, gate)}")
        for owner in named.get(corner(shape), []):
            print(f"antenna:   inside {owner}")
    if gates:
        sys.exit(1)
    print("antenna: PASS no gate over its limit")


if __name__ == "__main__":
    main()
