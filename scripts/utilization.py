# Utilization of each partition and of each top region against the floorplan targets
# usage: openroad -python scripts/utilization.py LEVEL.odb [PARTITION.odb ...]
import os
import sys

import odb

# The specification's partitions are at 53% utilization. We hold a final
# database to 3 points either side, and the spine to no more than the
# partitions, because a fuller spine was the design review's spine case.
TARGET_PCT = 53.0
TOLERANCE_PCT = 3.0
CHANNEL_WIDTH_UM = 40.0

failures = []


def result(passed, text):
    print(("pass  " if passed else "FAIL  ") + text)
    if not passed:
        failures.append(text)


# openroad's Python prints a traceback for sys.exit, so we leave by os._exit
def finish():
    if failures:
        print(f"utilization: FAIL ({len(failures)} failed)")
    else:
        print("utilization: PASS")
    sys.stdout.flush()
    os._exit(1 if failures else 0)


def load(path):
    if not os.path.isfile(path):
        result(False, f"database {path} not found")
        finish()
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        result(False, f"database {path} holds no block")
        finish()
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box(block, rect):
    return [microns(block, v) for v in (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())]


def area(b):
    return max(0.0, b[2] - b[0]) * max(0.0, b[3] - b[1])


def overlap(a, b):
    return area([max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])])


def is_spacer(master):
    return master.isFiller() or master.getType() == "CORE_SPACER"


def in_band(value):
    return abs(value - TARGET_PCT) <= TOLERANCE_PCT


# Partition level: standard cells and macros over the core, fill and decap left out
def partition_figures(block):
    cells = macros = spacers = 0.0
    count = 0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        size = area(box(block, inst.getBBox()))
        if not inst.isPlaced():
            unplaced += 1
        if is_spacer(master):
            spacers += size
        elif master.isBlock():
            macros += size
        else:
            cells += size
            count += 1
    core = area(box(block, block.getCoreArea()))
    if core <= 0.0:
        result(False, f"{block.getName()}: empty core area")
        finish()
    return {"cells": cells, "count": count, "macros": macros, "spacers": spacers,
            "core": core, "unplaced": unplaced, "pct": 100.0 * (cells + macros) / core}


def report_partition(name, figures):
    print(f"{name}: core {figures['core']:.0f} um2, {figures['count']} cells {figures['cells']:.0f} um2, "
          f"macros {figures['macros']:.0f} um2, fill and decap left out {figures['spacers']:.0f} um2")
    result(figures["unplaced"] == 0, f"{name}: every instance placed ({figures['unplaced']} not)")
    result(in_band(figures["pct"]),
           f"{name}: utilization {figures['pct']:.1f}%, target {TARGET_PCT:.0f} +- {TOLERANCE_PCT:.0f}%")


level = load(sys.argv[1]) if len(sys.argv) > 1 else None
if level is None:
    print("usage: openroad -python scripts/utilization.py LEVEL.odb [PARTITION.odb ...]")
    result(False, "no database given")
    finish()

blocks = {}
for path in sys.argv[2:]:
    block = load(path)
    blocks[block.getName()] = partition_figures(block)
    die = box(block, block.getDieArea())
    blocks[block.getName()]["size"] = (die[2] - die[0], die[3] - die[1])

partitions = [inst for inst in level.getInsts() if inst.getMaster().getName() in blocks]
if sys.argv[2:] and not partitions:
    result(False, f"{level.getName()} has no instance of {', '.join(blocks)}")
    finish()

# A level without partitions is judged as one partition
if not partitions:
    core = box(level, level.getCoreArea())
    large = [inst.getName() for inst in level.getInsts()
             if inst.getMaster().isBlock() and area(box(level, inst.getBBox())) > area(core) / 8]
    result(not large, f"{level.getName()}: no block instance without its database ({' '.join(large)})")
    report_partition(level.getName(), partition_figures(level))
    finish()

# Partitions of the top, each with its own database's figure
for inst in sorted(partitions, key=lambda i: i.getName()):
    figures = blocks[inst.getMaster().getName()]
    x0, y0, x1, y1 = box(level, inst.getBBox())
    print(f"{inst.getName()} ({inst.getMaster().getName()}, {inst.getOrient()}) at ({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})")
    width, height = figures["size"]
    result(abs(x1 - x0 - width) < 1e-3 and abs(y1 - y0 - height) < 1e-3,
           f"{inst.getName()}: {x1 - x0:.2f} x {y1 - y0:.2f} um, its database {width:.2f} x {height:.2f} um")
    report_partition(inst.getName(), figures)

# Rows of partitions, from south to north
rows = {}
for inst in partitions:
    b = box(level, inst.getBBox())
    rows.setdefault(b[1], []).append((inst, b))
rows = [rows[y] for y in sorted(rows)]

# Every instance of the top that is not a partition, and the regions
names = {inst.getName() for inst in partitions}
others = []
for inst in level.getInsts():
    if inst.getName() in names or is_spacer(inst.getMaster()):
        continue
    others.append((inst, box(level, inst.getBBox())))
die = box(level, level.getDieArea())
core = box(level, level.getCoreArea())
regions = []

# Channels between neighbouring partitions of one row must be plain
for row in rows:
    row.sort(key=lambda item: item[1][0])
    for (west, a), (east, b) in zip(row, row[1:]):
        channel = [a[2], max(a[1], b[1]), b[0], min(a[3], b[3])]
        regions.append(channel)
        inside = [inst.getName() for inst, b in others if overlap(b, channel) > 0]
        width = channel[2] - channel[0]
        result(width <= CHANNEL_WIDTH_UM + 1e-6,
               f"channel {west.getName()} to {east.getName()}: {width:.2f} um wide, at most {CHANNEL_WIDTH_UM:.0f}")
        result(not inside, f"channel {west.getName()} to {east.getName()}: plain ({len(inside)} cells)")

# Spine between two rows of partitions: cells and macros over the core width
for south, north in zip(rows, rows[1:]):
    bottom = max(b[3] for _, b in south)
    top = min(b[1] for _, b in north)
    spine = [core[0], bottom, core[2], top]
    regions.append(spine)
    used = sum(overlap(b, spine) for _, b in others)
    pct = 100.0 * used / area(spine)
    print(f"spine: {spine[2] - spine[0]:.2f} x {top - bottom:.2f} um, cells and macros {used:.0f} um2")
    result(pct <= TARGET_PCT + TOLERANCE_PCT,
           f"spine: utilization {pct:.1f}%, at most {TARGET_PCT + TOLERANCE_PCT:.0f}%")

# Edge strips and anything else outside the partitions, channels and spine
stray = []
for inst, b in others:
    covered = sum(overlap(b, region) for region in regions)
    if covered < area(b) - 1e-6:
        stray.append(inst.getName())
result(not stray, f"edge strips plain, no cell outside the spine ({len(stray)} outside"
       + (f", first {stray[0]})" if stray else ")"))
print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, ratio {(die[2] - die[0]) / (die[3] - die[1]):.2f}")
finish()
