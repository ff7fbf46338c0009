# Floorplan and scan check
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

HALO = 2.0
PIN_CHANNEL = 8.0
SPARE_REACH = 40.0
CHAINS = 32
PIN_SIDES = [("fab_", "north"), ("link_", "south"), ("ks_", "west"),
             ("clk_", "east"), ("rst_", "east"), ("scan_", "east")]

failures = []


def fail(message):
    failures.append(message)
    print(f"  FAIL {message}")


def step(title):
    print(f"{title}")


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def main():
    def_file = os.environ["FLOORPLAN_DEF"]
    netlist = os.environ["FLOORPLAN_NETLIST"]
    config_file = os.environ["FLOW_CONFIG"]
    platform = os.environ["PLATFORM_DIR"]
    for path in (def_file, netlist, config_file):
        if not os.path.isfile(path):
            print(f"FAIL: {path} is missing")
            return 1

    # Read the layout
    step(f"Reading {def_file}")
    tech = Tech()
    tech.readLef(f"{platform}/lef/asap7_tech_1x_201209.lef")
    for vt in ("R", "L", "SL"):
        tech.readLef(f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef")
    tech.readLef(f"{platform}/lef/fakeram7_128x64.lef")
    design = Design(tech)
    design.readDef(def_file)
    block = design.getBlock()
    db = tech.getDB()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = um(core.dx()) * um(core.dy())
    insts = block.getInsts()
    macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]

    # Check the starting utilization
    step("Utilization")
    cell_area = 0.0
    macro_area = 0.0
    pattern = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if not match:
                continue
            master = db.findMaster(match.group(1))
            if master is None:
                continue
            area = um(master.getWidth()) * um(master.getHeight())
            if master.getType() == "BLOCK":
                macro_area += area
            else:
                cell_area += area
    start = 100 * (cell_area + macro_area) / core_area
    placed = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts)
    print(f"  netlist {cell_area:.0f} um2 of cells and {macro_area:.0f} um2 of macros in a core of "
          f"{um(core.dx()):.1f} x {um(core.dy()):.1f} um: {start:.1f}% at start, {100 * placed / core_area:.1f}% placed")
    if len(macros) != 22:
        fail(f"{len(macros)} macros, expected 22")
    if abs(start - 50) > 3:
        fail(f"starting utilization {start:.1f}%, expected about 50%")
    aspect = core.dx() / core.dy()
    if abs(aspect - 1.6) > 0.05:
        fail(f"core aspect {aspect:.2f}:1, expected 1.6:1")

    # Check keep-outs
    step("Keep-outs")
    halo = round(HALO * dbu)
    near = 0
    for macro in macros:
        box = macro.getBBox()
        x0, y0 = box.xMin() - halo + 1, box.yMin() - halo + 1
        x1, y1 = box.xMax() + halo - 1, box.yMax() + halo - 1
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < x1 and rbox.xMax() > x0 and rbox.yMin() < y1 and rbox.yMax() > y0:
                near += 1
                fail(f"row {row.getName()} enters the keep-out of {macro.getName()}")
                break
    print(f"  {len(macros)} macros, {near} with rows inside {HALO} um")

    # Check macro orientation and pin edges
    step("Macros")
    def pin_edge(macro):
        return "west" if macro.getOrient() == "R0" else "east"

    pairs = 0
    for macro in macros:
        name = macro.getName()
        if macro.getOrient() not in ("R0", "MY"):
            fail(f"{name} is {macro.getOrient()}, expected R0 or MY")
            continue
        box = macro.getBBox()
        partner = None
        for other in macros:
            obox = other.getBBox()
            if other is macro or obox.yMin() != box.yMin():
                continue
            gap = (box.xMin() - obox.xMax()) if pin_edge(macro) == "west" else (obox.xMin() - box.xMax())
            if 0 < gap <= round((PIN_CHANNEL + 1) * dbu) and pin_edge(other) != pin_edge(macro):
                partner = (other, um(gap))
        if partner is None:
            fail(f"the pin edge of {name} faces no channel with a partner")
        elif partner[1] < PIN_CHANNEL - 0.5:
            fail(f"the pin channel of {name} is {partner[1]:.2f} um")
        else:
            pairs += 1
    banks = {}
    for macro in macros:
        match = re.search(r"u_bank_p([0-4])_([eo])_(lo|hi)", macro.getName())
        if match:
            banks[match.groups()] = macro.getBBox()
    for position in range(5):
        for parity in "eo":
            low, high = banks.get((str(position), parity, "lo")), banks.get((str(position), parity, "hi"))
            if low is None or high is None:
                fail(f"bank p{position}_{parity} is missing")
                continue
            if low.xMax() >= high.xMin():
                fail(f"bank p{position}_{parity}: low half is not west of high half")
            if position and banks.get((str(position - 1), parity, "hi")) and \
                    banks[(str(position - 1), parity, "hi")].xMax() >= low.xMin():
                fail(f"bank p{position}_{parity} is not east of position {position - 1}")
        if (str(position), "e", "lo") in banks and (str(position), "o", "lo") in banks and \
                banks[(str(position), "e", "lo")].yMax() >= banks[(str(position), "o", "lo")].yMin():
            fail(f"position {position}: parity 0 is not below parity 1")
    print(f"  {pairs} of {len(macros)} macros face a partner across a pin channel, {len(banks)} pad store banks in order")

    # Check pin sides
    step("Pins")
    wrong = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        side = next((s for prefix, s in PIN_SIDES if name.startswith(prefix)), None)
        placed_box = None
        for pin in bterm.getBPins():
            for pin_box in pin.getBoxes():
                placed_box = pin_box
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if side is None or placed_box is None:
            fail(f"pin {name} has no side or no shape")
            wrong += 1
            continue
        actual = {"north": placed_box.yMax() >= die.yMax(), "south": placed_box.yMin() <= die.yMin(),
                  "west": placed_box.xMin() <= die.xMin(), "east": placed_box.xMax() >= die.xMax()}
        if not actual[side]:
            fail(f"pin {name} is not on the {side} edge")
            wrong += 1
        if name == "clk_core":
            middle = (die.yMin() + die.yMax()) / 2
            if abs((placed_box.yMin() + placed_box.yMax()) / 2 - middle) > dbu:
                fail("clk_core is not at the middle of the east edge")
                wrong += 1
    print(f"  {len(block.getBTerms())} pins, {wrong} misplaced")

    # Check scan chains
    step("Scan chains")
    clock_of = {}

    def clock_source(iterm):
        net = iterm.getNet()
        for _ in range(64):
            if net is None:
                return ""
            if net.getName() in clock_of:
                return clock_of[net.getName()]
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
            if not drivers:
                return ""
            driver = drivers[0].getInst()
            source = driver.findITerm("CLK") or driver.findITerm("A")
            if source is None:
                return ""
            net = source.getNet()
        return ""

    def clock_name(inst):
        net = inst.findITerm("CLK").getNet()
        key = net.getName() if net else ""
        if key not in clock_of:
            clock_of[key] = clock_source(inst.findITerm("CLK"))
        return clock_of[key]

    def next_on_chain(net, scan_out, chained):
        # Follow buffers and inverters to the next scan input or to the scan output
        queue = [net]
        seen = set()
        while queue:
            net = queue.pop(0)
            if net is None or net.getName() in seen:
                continue
            seen.add(net.getName())
            if scan_out in net.getBTerms():
                return "end"
            for pin in net.getITerms():
                inst = pin.getInst()
                if pin.getMTerm().getName() == "SI" and inst.getName() not in chained:
                    return inst
            for pin in net.getITerms():
                master = pin.getInst().getMaster().getName()
                # Pass the chain-end gate that the stitch puts before each scan output
                chain_end = pin.getInst().getName().startswith("scan_out_gate_") and master.startswith("AND2")
                if pin.isInputSignal() and (re.match(r"(CK)?(BUF|INV)|HB", master) or chain_end):
                    output = [term for term in pin.getInst().getITerms() if term.isOutputSignal()]
                    queue.extend(term.getNet() for term in output)
        return None

    scan_flops = {inst.getName() for inst in insts
                  if inst.getMaster().getName().startswith("SDF") and not inst.getName().startswith("spare_")}
    chained = set()
    domains = {}
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if scan_in is None or scan_out is None:
            fail(f"chain {chain} has no scan ports")
            continue
        flops = []
        net = scan_in.getNet()
        reached = False
        while net is not None and not reached:
            found = next_on_chain(net, scan_out, chained)
            if found is None:
                break
            if found == "end":
                reached = True
                break
            chained.add(found.getName())
            flops.append(found)
            net = found.findITerm("QN").getNet()
        if not reached or not flops:
            stop = flops[-1].getName() if flops else f"scan_in[{chain}]"
            fail(f"chain {chain} does not reach scan_out[{chain}], it stops after {stop} ({len(flops)} flops)")
            continue
        clocks = {clock_name(flop) for flop in flops}
        if len(clocks) != 1:
            fail(f"chain {chain} mixes clocks {sorted(clocks)}")
            continue
        clock = clocks.pop()
        domains.setdefault(clock, []).append(chain)
        if "first_stage" in flops[-1].getName():
            fail(f"chain {chain} ends on synchronizer stage {flops[-1].getName()}")
        print(f"  chain {chain}: {len(flops)} flops on {clock}")
    left = scan_flops - chained
    if left:
        fail(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    for clock, chains in sorted(domains.items()):
        print(f"  {clock}: chains {min(chains)} to {max(chains)}")
    if sum(len(chains) for chains in domains.values()) != CHAINS:
        fail(f"{sum(len(chains) for chains in domains.values())} chains stitched, expected {CHAINS}")

    # Check the scan enable tree
    queue = [block.findBTerm("scan_en").getNet()]
    fanouts = []
    enables = 0
    while queue:
        net = queue.pop()
        loads = [pin for pin in net.getITerms() if pin.isInputSignal()]
        fanouts.append(len(loads))
        for pin in loads:
            if pin.getMTerm().getName() == "SE":
                enables += 1
            elif re.match(r"(CK)?(BUF|INV)|HB", pin.getInst().getMaster().getName()):
                queue.extend(term.getNet() for term in pin.getInst().getITerms() if term.isOutputSignal())
    print(f"  scan_en reaches {enables} enables over {len(fanouts)} nets, at most {max(fanouts)} loads a net")
    if enables < len(scan_flops):
        fail(f"scan_en reaches {enables} enables, fewer than the {len(scan_flops)} scan flops")
    if max(fanouts) > 64:
        fail(f"scan_en has a net of {max(fanouts)} loads, so it is not buffered as a tree")

    # Check the spare reach
    step("Spare clusters")
    centres = {}
    for inst in insts:
        match = re.match(r"spare_(\d+)_", inst.getName())
        if match:
            x, y = inst.getLocation()
            centres.setdefault(match.group(1), []).append((x, y))
    centres = [(sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
               for points in centres.values()]
    worst = 0.0
    step_size = 2 * dbu
    for x in range(core.xMin(), core.xMax() + 1, step_size):
        for y in range(core.yMin(), core.yMax() + 1, step_size):
            nearest = min((math.hypot(x - cx, y - cy) for cx, cy in centres), default=math.inf)
            worst = max(worst, nearest)
    print(f"  {len(centres)} clusters, every point within {um(worst):.1f} um of one")
    if um(worst) > SPARE_REACH:
        fail(f"a point of the core is {um(worst):.1f} um from the nearest spare cluster")

    # Check routing layers
    step("Layers")
    config = read_config(config_file)
    if config.get("MAX_ROUTING_LAYER") != "M7":
        fail(f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, expected M7")
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        if config.get(key) not in [f"M{n}" for n in range(1, 8)]:
            fail(f"{key} is {config.get(key)}, outside M1 to M7")
    supply_layers = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        continue
                    supply_layers.setdefault(net.getName(), set()).add(box.getTechLayer().getName())
    for net in ("VDD", "VSS"):
        layers = supply_layers.get(net, set())
        for layer in ("M1", "M8", "M9"):
            if layer not in layers:
                fail(f"{net} has no straps on {layer}")
        print(f"  {net} on {', '.join(sorted(layers))}")
    print(f"  signals on M1 to {config.get('MAX_ROUTING_LAYER')}")

    if failures:
        print(f"FAIL: {len(failures)} floorplan check(s) failed")
        return 1
    print("Floorplan checks passed")
    return 0


sys.exit(main())
