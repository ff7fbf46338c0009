# SLVT share of standard cells
import sys

from netlist import CheckError, Netlist, run, step

LIMIT_PCT = 35.0
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP")


def main():
    if len(sys.argv) != 3:
        raise CheckError("usage: vt_share.py NETLIST TOP")
    path, top = sys.argv[1:]

    # Read the netlist
    step(f"Reading {path}")
    netlist = Netlist(path, top)

    # Count cells by threshold voltage
    counts = {}
    areas = {}
    skipped = 0
    macros = 0
    for master, _ in netlist.insts.values():
        cell = netlist.library.get(master)
        if cell["class"] == "BLOCK":
            macros += 1
            continue
        if cell["class"] in SKIPPED_CLASSES:
            skipped += 1
            continue
        if not cell["class"].startswith("CORE"):
            raise CheckError(f"{master} is of class {cell['class']}")
        flavour = master.rsplit("_", 1)[-1]
        if flavour not in ("R", "L", "SL", "SRAM"):
            raise CheckError(f"{master} has no threshold voltage in its name")
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0.0) + cell["area"]
    total = sum(counts.values())
    area = sum(areas.values())
    if total == 0:
        raise CheckError("no standard cells counted")
    step(f"Counted {total} standard cells, leaving out {skipped} tap, fill and decap cells and {macros} macros")
    for flavour in ("R", "L", "SL", "SRAM"):
        if flavour in counts:
            print(f"  _{flavour:4s} {counts[flavour]:7d} cells {100 * counts[flavour] / total:5.1f}%"
                  f"  {areas[flavour]:9.1f} um2 {100 * areas[flavour] / area:5.1f}%")

    # Compare with the limit
    share = 100 * counts.get("SL", 0) / total
    area_share = 100 * areas.get("SL", 0.0) / area
    print(f"FIGURE slvt_cell_pct {share:.2f}")
    print(f"FIGURE slvt_area_pct {area_share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL: {share:.2f}% of standard cells are SLVT, limit {LIMIT_PCT:.0f}%")
        return 1
    print(f"PASS: {share:.2f}% of standard cells are SLVT, limit {LIMIT_PCT:.0f}%")
    return 0


run(main)
