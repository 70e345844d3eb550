# Supply electromigration at 1.25 times the workload current, from the sign-off run's current files
# usage: openroad -python scripts/em_check.py RUN_FOLDER [TECHNOLOGY.lef] [--report FILE]
import csv
import glob
import os
import re
import sys

import odb

# The specification: 70% of the technology LEF's DC limit derated to 60%,
# at 1.25 times the workload current
BOUND = 0.7 * 0.6
SCALE = 1.25
BIN_UM = 20.0
SLACK_UM = 0.005
VIA_REACH_UM = 2.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]


def finish(failures):
    print(f"em_check: {'FAIL' if failures else 'PASS'}")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def fail(text):
    print(f"FAIL  {text}")
    finish(1)


# A short table for the hand-off: worst use on each layer and each tap's current
arguments = sys.argv[1:]
report = None
if "--report" in arguments:
    position = arguments.index("--report")
    if position + 1 >= len(arguments):
        fail("--report needs a file name")
    report = arguments[position + 1]
    del arguments[position:position + 2]
if not arguments:
    fail("usage: openroad -python scripts/em_check.py RUN_FOLDER [TECHNOLOGY.lef] [--report FILE]")
run = arguments[0]
lef = arguments[1] if len(arguments) > 1 else os.path.join(
    os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef")

# DC limits: mA per um of width on a routing layer, mA per cut on a via layer
limits = {}
kinds = {}
try:
    text = open(lef).read()
except OSError as error:
    fail(f"cannot read {lef}: {error}")
for name, body in re.findall(r"^\s*LAYER\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
    kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
    density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.M)
    if kind and density:
        kinds[name] = kind.group(1)
        limits[name] = float(density.group(1))
if not limits:
    fail(f"no DCCURRENTDENSITY in {lef}")
print("limits (mA per um or per cut): " + ", ".join(f"{name} {value:g}" for name, value in limits.items()))

database = os.path.join(run, "layout", "final.odb")
if not os.path.isfile(database):
    fail(f"{database} not found")
files = sorted(glob.glob(os.path.join(run, "ir", "*.current.csv")))
if not files:
    fail(f"no current files in {os.path.join(run, 'ir')}")
block = odb.read_db(odb.dbDatabase.create(), database).getChip().getBlock()
tech = block.getDataBase().getTech()
units = block.getDbUnitsPerMicron()


def bins(x0, y0, x1, y1):
    for i in range(int(x0 // BIN_UM), int(x1 // BIN_UM) + 1):
        for j in range(int(y0 // BIN_UM), int(y1 // BIN_UM) + 1):
            yield i, j


def add(index, layer, shape):
    for key in bins(*shape[:4]):
        index.setdefault(layer, {}).setdefault(key, []).append(shape)


def inside(point, shape):
    return (shape[0] - SLACK_UM <= point[0] <= shape[2] + SLACK_UM
            and shape[1] - SLACK_UM <= point[1] <= shape[3] + SLACK_UM)


def distance(point, shape):
    dx = max(shape[0] - point[0], 0.0, point[0] - shape[2])
    dy = max(shape[1] - point[1], 0.0, point[1] - shape[3])
    return (dx * dx + dy * dy) ** 0.5


def near(index, layer, point):
    return index.get(layer, {}).get((int(point[0] // BIN_UM), int(point[1] // BIN_UM)), [])


def rect(box):
    return [box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units]


def via_cuts(box):
    via = box.getBlockVia() or box.getTechVia()
    if box.getBlockVia() and via.hasParams():
        params = via.getViaParams()
        return params.getCutLayer().getName(), params.getNumCutRows() * params.getNumCutCols()
    cuts = [shape for shape in via.getBoxes() if shape.getTechLayer() and shape.getTechLayer().getType() == "CUT"]
    return cuts[0].getTechLayer().getName(), len(cuts)


# Wires and via arrays of one supply net, its own pins, and the pins of cells and macros on it
def shapes_of(net):
    wires = {}
    vias = {}
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                layer, cuts = via_cuts(box)
                shape = rect(box)
                add(vias, layer, shape + [cuts, "via"])
                # The array's landing on the layers below and above it is wire too
                cut = tech.findLayer(layer)
                for metal in (cut.getLowerLayer(), cut.getUpperLayer()):
                    add(wires, metal.getName(), shape + [min(shape[2] - shape[0], shape[3] - shape[1]), "via landing"])
            else:
                shape = rect(box)
                add(wires, box.getTechLayer().getName(), shape + [min(shape[2] - shape[0], shape[3] - shape[1]), "wire"])
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shape = rect(box)
                add(wires, box.getTechLayer().getName(),
                    shape + [min(shape[2] - shape[0], shape[3] - shape[1]), f"pin {bterm.getName()}"])
    for iterm in net.getITerms():
        inst = iterm.getInst()
        transform = inst.getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs = sorted(corner.x() / units for corner in corners)
                ys = sorted(corner.y() / units for corner in corners)
                shape = [xs[0], ys[0], xs[1], ys[1]]
                kind = "pin of" if inst.getMaster().isBlock() else "cell pin of"
                add(wires, box.getTechLayer().getName(),
                    shape + [min(shape[2] - shape[0], shape[3] - shape[1]), f"{kind} {inst.getName()}"])
    return wires, vias


# Supply taps: the net's own pins, where the solver's sources sit. A tap's
# current is what leaves its shape through resistors with one node inside.
def tap_of(taps, node):
    for shape in near(taps, node[0], node[1:]):
        if inside(node[1:], shape):
            return shape[4]
    return None


# A chip feed reaches a tap across the side that lies on the outline, so the
# tap's bound is taken over that side and not over its narrower one
def feed_width(shape, outline):
    if shape[1] <= outline[1] + SLACK_UM or shape[3] >= outline[3] - SLACK_UM:
        return shape[2] - shape[0]
    if shape[0] <= outline[0] + SLACK_UM or shape[2] >= outline[2] - SLACK_UM:
        return shape[3] - shape[1]
    return min(shape[2] - shape[0], shape[3] - shape[1])


VOLTS = 1.2
failures = 0
worst = {}
cell_pins = {}
tap_rows = []
for path in files:
    name = os.path.basename(path)[:-len(".current.csv")]
    net = block.findNet(name)
    if net is None or net.getSigType() not in ("POWER", "GROUND"):
        fail(f"{path}: no supply net {name} in {database}")
    wires, vias = shapes_of(net)
    taps = [(box.getTechLayer().getName(), rect(box)) for bterm in net.getBTerms()
            for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    tap_current = [0.0] * len(taps)
    tap_bins = {}
    for index, (layer, shape) in enumerate(taps):
        add(tap_bins, layer, shape + [index])
    arrays = {}
    rows = 0
    lost = []
    with open(path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            fail(f"{path}: header is not {','.join(HEADER)}")
        for line, row in enumerate(reader, 2):
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                amperes = abs(float(row[6]))
                if len(row) != 7:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {line}: not understood: {','.join(row)}")
            rows += 1
            milliamperes = 1e3 * SCALE * amperes
            if report:
                ends = [tap_of(tap_bins, first), tap_of(tap_bins, second)]
                if (ends[0] is None) != (ends[1] is None):
                    tap_current[ends[0] if ends[0] is not None else ends[1]] += milliamperes

            # A wire segment takes the width of the widest shape that holds both
            # ends. A stub from a rail into a cell pin has its ends in two shapes,
            # and takes the narrower of them.
            if first[0] == second[0]:
                layer = first[0]
                if layer not in limits or kinds[layer] != "ROUTING":
                    fail(f"{path} line {line}: no DC limit for routing layer {layer}")
                ends = [[shape for shape in near(wires, layer, point[1:]) if inside(point[1:], shape)] for point in (first, second)]
                if not (ends[0] and ends[1]):
                    lost.append(f"{layer} ({first[1]:g}, {first[2]:g}) to ({second[1]:g}, {second[2]:g})")
                    continue
                # A resistor with an end on a standard cell's own pin metal only is
                # the cell's, not the grid's. The solver also routes rail current
                # through such nodes: a tie cell's 0.26 um pin spur, 13 nm off the
                # rail, carried 88 uA in and 9 nA out (top run 54). They are
                # reported, not judged.
                grid = [[shape for shape in end if not shape[5].startswith("cell pin of")] for end in ends]
                judged = all(grid)
                if judged:
                    ends = grid
                held = [shape for shape in ends[0] if inside(second[1:], shape)]
                if held:
                    shape = max(held, key=lambda s: s[4])
                else:
                    shape = min((max(end, key=lambda s: s[4]) for end in ends), key=lambda s: s[4])
                use = milliamperes / (BOUND * limits[layer] * shape[4])
                entry = (use, milliamperes, f"{shape[4]:g} um", f"{name} {shape[5]}", first[1], first[2])
                table = worst if judged else cell_pins
                if layer not in table or use > table[layer][0]:
                    table[layer] = entry
                continue

            # A via resistor belongs to the array on the cut layer between its nodes;
            # the solver splits an array into several resistors, so their currents add
            lower, upper = (first, second) if tech.findLayer(first[0]).getRoutingLevel() < tech.findLayer(second[0]).getRoutingLevel() else (second, first)
            cut = tech.findLayer(lower[0]).getUpperLayer()
            if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper[0]:
                fail(f"{path} line {line}: {lower[0]} and {upper[0]} are not neighbours")
            cut = cut.getName()
            if cut not in limits:
                fail(f"{path} line {line}: no DC limit for via layer {cut}")
            # The solver's nodes can lie just beside the array, so the nearest
            # array within VIA_REACH_UM of a node is taken
            found = []
            for point in (lower[1:], upper[1:]):
                for key in bins(point[0] - VIA_REACH_UM, point[1] - VIA_REACH_UM, point[0] + VIA_REACH_UM, point[1] + VIA_REACH_UM):
                    for shape in vias.get(cut, {}).get(key, []):
                        found.append((distance(point, shape), shape))
            if not found or min(found, key=lambda pair: pair[0])[0] > VIA_REACH_UM:
                lost.append(f"{cut} between ({lower[1]:g}, {lower[2]:g}) and ({upper[1]:g}, {upper[2]:g})")
                continue
            shape = min(found, key=lambda pair: pair[0])[1]
            key = (cut, tuple(shape[:4]))
            arrays[key] = (arrays[key][0] + milliamperes if key in arrays else milliamperes, shape)

    for (cut, _), (milliamperes, shape) in arrays.items():
        use = milliamperes / (BOUND * limits[cut] * shape[4])
        if cut not in worst or use > worst[cut][0]:
            worst[cut] = (use, milliamperes, f"{shape[4]} cuts", f"{name} via", shape[0], shape[1])
    print(f"{name}: {rows} resistors, {len(arrays)} via arrays")

    # The taps together carry the net's current at 1.25 times the workload's power
    if report:
        power = None
        log = os.path.join(run, "ir", f"{name}.log")
        if os.path.isfile(log):
            found = re.search(r"^Total power\s*:\s*([0-9.eE+-]+)\s*W", open(log).read(), re.M)
            power = float(found.group(1)) if found else None
        if power is None:
            fail(f"no total power in {log}")
        expected = 1e3 * SCALE * power / VOLTS
        total = sum(tap_current)
        if not taps or abs(total - expected) > 0.05 * expected:
            failures += 1
            print(f"FAIL  {name}: {len(taps)} taps carry {total:.4g} mA, the net's power at 1.25 times needs {expected:.4g} mA")
        outline = rect(block.getDieArea())
        for (layer, shape), milliamperes in zip(taps, tap_current):
            width = feed_width(shape, outline)
            tap_rows.append((name, layer, shape, milliamperes, milliamperes / (BOUND * limits[layer] * width), width))
        tap_rows.append((name, None, None, total, expected, None))
    if lost:
        failures += 1
        print(f"FAIL  {name}: {len(lost)} resistors on no wire, via or pin of the net, first {lost[0]}")

# Worst use of the bound on each layer
print(f"{'layer':10} {'use of bound':>12} {'mA at 1.25x':>12} {'size':>10}  where")
for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
    use, milliamperes, size, what, x, y = worst[layer]
    passed = use <= 1.0
    failures += 0 if passed else 1
    print(f"{'pass' if passed else 'FAIL'}  {layer:10} {100 * use:10.1f}% {milliamperes:12.4g} {size:>10}  {what} at ({x:g}, {y:g})")
for layer in sorted(cell_pins, key=lambda name: tech.findLayer(name).getNumber()):
    use, milliamperes, size, what, x, y = cell_pins[layer]
    print(f"info  {layer:10} {100 * use:10.1f}% {milliamperes:12.4g} {size:>10}  {what} at ({x:g}, {y:g}), cell pin metal, not judged")
if not worst:
    fail("no resistor was judged")

if report:
    design = block.getName()
    lines = [f"{design}: supply EM at 1.25 times the workload's power, bound 70% of the DC limit derated to 60%",
             f"{'layer':10} {'use':>7} {'mA':>9} {'size':>10}  where"]
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        use, milliamperes, size, what, x, y = worst[layer]
        lines.append(f"{layer:10} {100 * use:6.1f}% {milliamperes:9.4g} {size:>10}  {what} at ({x:g}, {y:g})")
    lines.append(f"{design}: taps, current at 1.25 times the workload's power")
    for net in dict.fromkeys(row[0] for row in tap_rows):
        rows = [row for row in tap_rows if row[0] == net and row[1] is not None]
        total, expected = [row[3:5] for row in tap_rows if row[0] == net and row[1] is None][0]
        listed = rows if len(rows) <= 12 else sorted(rows, key=lambda row: -row[3])[:3]
        lines.append(f"{net}: {len(rows)} taps on {rows[0][1]}, together {total:.4g} mA (power over {VOLTS:g} V: {expected:.4g} mA)"
                     + ("" if len(rows) <= 12 else ", the three largest:"))
        for _, layer, shape, milliamperes, use, width in listed:
            lines.append(f"  {net} tap at ({(shape[0] + shape[2]) / 2:g}, {(shape[1] + shape[3]) / 2:g}) "
                         f"{shape[2] - shape[0]:g} x {shape[3] - shape[1]:g} um: {milliamperes:.4g} mA, "
                         f"{100 * use:.1f}% of the bound of a feed {width:g} um wide")
    lines.append(f"em_check: {'FAIL' if failures else 'PASS'}")
    with open(report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
finish(failures)
