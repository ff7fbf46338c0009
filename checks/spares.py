# Utilization and spare cells
import os
import re
import sys

import numpy
from openroad import Design, Tech

AREA_LIMIT_PCT = 3.0
REACH_LIMIT_UM = 40.0
SKIPPED_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")


def fail(text):
    print(f"FAIL: {text}")
    sys.exit(2)


def spare_naming(path):
    # Take the cluster prefix and the spare masters from the flow's script
    with open(path) as script:
        text = script.read()
    prefix = re.search(r"set prefix (\w+?)_\$\{?cluster_index\}?", text)
    masters = re.search(r"set spare_masters \{([^}]*)\}", text, re.S)
    if not prefix or not masters:
        fail(f"{path} no longer names its clusters as this check expects")
    return prefix.group(1), set(masters.group(1).split())


def main():
    layout = os.environ.get("CHECK_LAYOUT", "")
    platform = os.environ.get("PLATFORM_DIR", "")
    spares_script = os.environ.get("SPARES_SCRIPT", "flow/spares.tcl")
    for path in (layout, spares_script):
        if not os.path.isfile(path):
            fail(f"missing input {path!r}")
    prefix, spare_masters = spare_naming(spares_script)
    print(f"Spares are cells named {prefix}_CLUSTER_INDEX of {len(spare_masters)} masters, from {spares_script}")

    # Read the layout
    print(f"Reading {layout}")
    tech = Tech()
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("R", "L", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    tech.readLef(f"{platform}/lef/fakeram7_128x64.lef")
    design = Design(tech)
    design.readDef(layout)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu ** 2

    # Sort the cells
    cell_area = 0.0
    macro_area = 0.0
    spare_area = 0.0
    support_area = 0.0
    spare_cells = 0
    clusters = {}
    pattern = re.compile(rf"^{re.escape(prefix)}_(\d+)_(.+)$")
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu ** 2
        kind = master.getType()
        if kind == "BLOCK":
            macro_area += area
            continue
        if kind in SKIPPED_TYPES:
            continue
        if not kind.startswith("CORE"):
            fail(f"{inst.getName()} is a {kind} cell")
        cell_area += area
        match = pattern.match(inst.getName())
        if not match:
            continue
        if not inst.isPlaced():
            fail(f"spare {inst.getName()} is not placed")
        box = inst.getBBox()
        clusters.setdefault(match.group(1), []).append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        base = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master.getName())
        if match.group(2).isdigit() and base in spare_masters:
            spare_area += area
            spare_cells += 1
        else:
            support_area += area
    if not clusters:
        fail("the layout has no spare cells")
    utilization = 100 * (cell_area + macro_area) / core_area
    print(f"  core {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, {cell_area:.1f} um2 of standard cells,"
          f" {macro_area:.1f} um2 of macros: {utilization:.1f}% utilization")
    print(f"  {spare_cells} spare gates and scan flops in {len(clusters)} clusters: {spare_area:.1f} um2,"
          f" and {support_area:.1f} um2 of their ties and clock gates")

    # Measure the reach over the core
    print("Measuring the distance from every point of the core to the nearest cluster, on a 1 um grid")
    centres = numpy.array([[sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)]
                           for points in clusters.values()]) / dbu
    xs = numpy.arange(core.xMin() / dbu, core.xMax() / dbu + 0.5, 1.0)
    ys = numpy.arange(core.yMin() / dbu, core.yMax() / dbu + 0.5, 1.0)
    grid_x, grid_y = numpy.meshgrid(xs, ys)
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for cx, cy in centres:
        nearest = numpy.minimum(nearest, numpy.hypot(grid_x - cx, grid_y - cy))
    reach = float(nearest.max())
    worst = numpy.unravel_index(nearest.argmax(), nearest.shape)
    print(f"  farthest point ({grid_x[worst]:.0f}, {grid_y[worst]:.0f}) um is {reach:.1f} um from a cluster centre")

    # Compare with the limits
    share = 100 * spare_area / cell_area
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE spare_area_pct {share:.2f}")
    print(f"FIGURE spare_reach_um {reach:.1f}")
    failed = False
    if share < AREA_LIMIT_PCT:
        print(f"FAIL: spare gates and flops are {share:.2f}% of the standard-cell area, limit at least {AREA_LIMIT_PCT:.0f}%")
        failed = True
    else:
        print(f"PASS: spare gates and flops are {share:.2f}% of the standard-cell area, limit at least {AREA_LIMIT_PCT:.0f}%")
    if reach > REACH_LIMIT_UM:
        print(f"FAIL: a point of the core is {reach:.1f} um from a spare cluster, limit {REACH_LIMIT_UM:.0f} um")
        failed = True
    else:
        print(f"PASS: every point of the core is within {reach:.1f} um of a spare cluster, limit {REACH_LIMIT_UM:.0f} um")
    return 1 if failed else 0


sys.exit(main())
