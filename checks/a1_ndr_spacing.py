# Clock NDR spacing of the A1 rewired nets
import os
import re
import sys
import time

import numpy
import odb

WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
RECT_PATTERN = re.compile(
    r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW) (\S+) (?:TAPER |TAPERRULE \S+ )?(?:STYLE \d+ )?"
    r"\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
START_TIME = time.time()


def fail(text):
    print(f"FAIL: {text}")
    print("A1 NDR CHECK FAIL")
    sys.exit(2)


def progress(text):
    print(f"[{time.time() - START_TIME:5.1f} s] {text}", flush=True)


def read_nets(path, keep_rects):
    # Split the NETS section into statements, one per net
    wiring = {}
    rects = {}
    units = None
    with open(path) as file:
        for line in file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
            if match:
                units = int(match.group(1))
            if line.startswith("NETS "):
                break
        else:
            fail(f"{path} has no NETS section")
        parts = []
        for line in file:
            if line.startswith("END NETS"):
                break
            parts.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join("".join(parts).split())
            parts = []
            fields = text[:-1].rstrip().split(" + ")
            head = fields[0].split()
            if len(head) < 2 or head[0] != "-":
                fail(f"cannot parse the net statement '{text[:120]}' in {path}")
            name = head[1]
            routes = [field for field in fields[1:] if field.split()[0] in WIRING_KEYWORDS]
            wiring[name] = " + ".join(routes)
            if keep_rects and "RECT" in text:
                found = []
                for route in routes:
                    for statement in re.split(r" (?=NEW )", route):
                        if " RECT " not in statement:
                            continue
                        match = RECT_PATTERN.fullmatch(statement)
                        if not match:
                            fail(f"cannot parse the RECT in '{statement[:120]}' of net {name} in {path}")
                        layer = match.group(1)
                        x, y, x1, y1, x2, y2 = (int(value) for value in match.groups()[1:])
                        found.append((layer, x + x1, y + y1, x + x2, y + y2))
                rects[name] = found
        else:
            fail(f"{path} ends inside its NETS section")
    if parts:
        fail(f"{path} has an unterminated net statement")
    if units is None:
        fail(f"{path} gives no distance units")
    return wiring, rects, units


def via_boxes(via, x, y):
    return [(box.getTechLayer(), box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y)
            for box in via.getBoxes()]


def net_shapes(net, rects, tech, scale):
    # Take segments and vias from the database, and RECT pieces from the DEF text
    # The path iterator of this OpenROAD build skips RECT pieces, and neither the shape
    # iterator nor the decoder's getRect is reachable from Python, so the RECTs are parsed here.
    shapes = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    shapes.extend(via_boxes(via, *shape.getViaXY()))
                else:
                    shapes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    for layer_name, x1, y1, x2, y2 in rects.get(net.getName(), []):
        layer = tech.findLayer(layer_name)
        if layer is None:
            fail(f"net {net.getName()} has a RECT on unknown layer {layer_name}")
        shapes.append((layer, min(x1, x2) * scale, min(y1, y2) * scale, max(x1, x2) * scale, max(y1, y2) * scale))
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.extend(via_boxes(via, *box.getViaXY()))
            else:
                shapes.append((box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


def main():
    start = os.environ.get("A1_NDR_START", "")
    final = os.environ.get("A1_NDR_FINAL", "")
    platform = os.environ.get("PLATFORM_DIR", "")
    lefs = [f"{platform}/lef/asap7_tech_1x_201209.lef"]
    lefs += [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/fakeram7_128x64.lef"]
    for path in [start, final] + lefs:
        if not os.path.isfile(path):
            fail(f"missing input {path!r}")
    print(f"A0 layout {start}")
    print(f"A1 layout {final}")

    # Find the nets whose wiring changed
    progress("Reading the A0 nets")
    start_wiring, _, _ = read_nets(start, False)
    progress(f"Reading the A1 nets ({len(start_wiring)} nets in A0)")
    final_wiring, final_rects, def_units = read_nets(final, True)
    rewired = sorted(name for name, text in final_wiring.items() if text and start_wiring.get(name) != text)
    unrouted = sorted(name for name, text in start_wiring.items() if text and not final_wiring.get(name))
    progress(f"{len(final_wiring)} nets in A1, {len(rewired)} with wiring that is new or differs from A0,"
             f" and {len(unrouted)} whose wiring was removed, which leaves nothing to check")
    if not rewired:
        fail("no net of A1 has wiring that differs from A0")

    # Read the A1 layout
    progress("Reading the A1 layout into the database")
    db = odb.dbDatabase.create()
    for lef in lefs:
        odb.read_lef(db, lef)
    tech = db.getTech()
    odb.read_def(tech, final)
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"OpenROAD could not read {final}")
    dbu = block.getDbUnitsPerMicron()
    if dbu % def_units:
        fail(f"DEF units {def_units} do not divide the database units {dbu}")
    scale = dbu // def_units
    nets = {net.getName(): net for net in block.getNets()}
    missing = [name for name in final_wiring if name not in nets]
    if missing:
        fail(f"{len(missing)} nets of the DEF text are missing from the database, such as {missing[0]}")

    # Collect the NDR nets and their spacing per layer
    ndr_nets = [net for net in nets.values() if net.getNonDefaultRule() is not None]
    if not ndr_nets:
        fail("no net of A1 carries a non-default rule")
    rules = {}
    for net in ndr_nets:
        rule = net.getNonDefaultRule()
        rules.setdefault(rule.getName(), [rule, 0])[1] += 1
    progress(f"{len(ndr_nets)} nets carry a non-default rule: "
             + ", ".join(f"{name} on {count}" for name, (_, count) in sorted(rules.items())))
    spacing = {}
    print("  layer  " + "  ".join(f"{name:>14}" for name in sorted(rules)))
    for layer in tech.getLayers():
        if layer.getType() not in ("ROUTING", "CUT"):
            continue
        row = []
        for name in sorted(rules):
            layer_rule = rules[name][0].getLayerRule(layer)
            if layer_rule is not None and layer_rule.getSpacing() > 0:
                spacing[name, layer.getName()] = (layer_rule.getSpacing(), "NDR")
            else:
                spacing[name, layer.getName()] = (layer.getSpacing(), "LEF")
            value, source = spacing[name, layer.getName()]
            row.append(f"{value / dbu:8.3f} {source:>5}")
        print(f"  {layer.getName():<6} " + "  ".join(row))
    print("  (spacing in um; LEF marks a layer where the rule gives none, so the layer's own minimum applies)")

    # Gather the shapes of both sides by layer
    progress("Collecting the shapes of the rewired and NDR nets")
    ndr_boxes = {}
    for net in ndr_nets:
        rule_name = net.getNonDefaultRule().getName()
        for layer, *box in net_shapes(net, final_rects, tech, scale):
            required = spacing.get((rule_name, layer.getName()))
            if required is None:
                continue
            ndr_boxes.setdefault(layer.getName(), []).append((*box, required[0], net.getName()))
    rewired_boxes = {}
    empty = []
    for name in rewired:
        shapes = net_shapes(nets[name], final_rects, tech, scale)
        if not shapes:
            empty.append(name)
        for layer, *box in shapes:
            rewired_boxes.setdefault(layer.getName(), []).append((*box, name))
    if empty:
        fail(f"no shapes read for rewired nets {' '.join(empty[:5])}")
    print(f"  {sum(len(boxes) for boxes in rewired_boxes.values())} rewired shapes,"
          f" {sum(len(boxes) for boxes in ndr_boxes.values())} NDR shapes")

    # Measure every rewired shape against every NDR shape of another net on its layer
    worst = None
    violations = {}
    for layer_name in sorted(rewired_boxes, key=lambda name: tech.findLayer(name).getNumber()):
        targets = ndr_boxes.get(layer_name, [])
        if not targets:
            print(f"  {layer_name:<6} {len(rewired_boxes[layer_name]):6d} rewired shapes, no NDR shapes")
            continue
        target = numpy.array([entry[:5] for entry in targets], dtype=numpy.int64)
        target_nets = numpy.array([entry[5] for entry in targets])
        layer_worst = None
        for x_min, y_min, x_max, y_max, name in rewired_boxes[layer_name]:
            dx = numpy.maximum(0, numpy.maximum(target[:, 0] - x_max, x_min - target[:, 2]))
            dy = numpy.maximum(0, numpy.maximum(target[:, 1] - y_max, y_min - target[:, 3]))
            distance = numpy.hypot(dx, dy)
            margin = numpy.where(target_nets == name, numpy.inf, distance - target[:, 4])
            index = int(margin.argmin())
            if not numpy.isfinite(margin[index]):
                continue
            entry = (float(margin[index]), float(distance[index]), int(target[index, 4]), name,
                     str(target_nets[index]), layer_name, (x_min, y_min, x_max, y_max))
            if layer_worst is None or entry[0] < layer_worst[0]:
                layer_worst = entry
            for hit in numpy.nonzero(margin < 0)[0]:
                key = (name, str(target_nets[hit]), layer_name)
                record = violations.setdefault(key, [numpy.inf, 0, 0, None])
                record[2] += 1
                if distance[hit] < record[0]:
                    record[0] = float(distance[hit])
                    record[1] = int(target[hit, 4])
                    record[3] = (x_min, y_min, x_max, y_max)
        if layer_worst is None:
            continue
        print(f"  {layer_name:<6} {len(rewired_boxes[layer_name]):6d} rewired shapes against {len(targets):6d} NDR shapes,"
              f" nearest {layer_worst[1] / dbu:.3f} um ({layer_worst[3]} to {layer_worst[4]}),"
              f" spacing {layer_worst[2] / dbu:.3f} um")
        if worst is None or layer_worst[0] < worst[0]:
            worst = layer_worst
    if worst is None:
        fail("no rewired shape shares a layer with an NDR shape of another net")

    # Report the margin and the violations
    margin, distance, required, name, ndr_name, layer_name, box = worst
    print(f"Smallest margin on {layer_name}: {name} is {distance / dbu:.3f} um from {ndr_name},"
          f" spacing {required / dbu:.3f} um")
    print(f"FIGURE a1_ndr_min_margin_um {margin / dbu:.3f}")
    print(f"Violations: {len(violations)} (pairs of rewired net and NDR net on a layer), limit 0")
    for (name, ndr_name, layer_name), (distance, required, pairs, box) in sorted(violations.items()):
        print(f"  violation: {name} to {ndr_name} on {layer_name}, {distance / dbu:.3f} um apart, spacing"
              f" {required / dbu:.3f} um, {pairs} shape pairs, nearest rewired shape ({box[0] / dbu:.3f} {box[1] / dbu:.3f})"
              f" ({box[2] / dbu:.3f} {box[3] / dbu:.3f}) um")
    progress("Done")
    if violations:
        print("A1 NDR CHECK FAIL")
        return 1
    print("A1 NDR CHECK PASS")
    return 0


sys.exit(main())
