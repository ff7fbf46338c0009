# Planted NDR spacing fault for the A1 check
import re
import sys

PLANT_LAYER = "M3"
PLANT_LENGTH_UM = 0.5


def fail(text):
    print(f"a1_ndr_plant: {text}")
    sys.exit(2)


def lef_layer(path, name):
    # Read the layer's default width and minimum spacing in um
    with open(path) as file:
        text = file.read()
    block = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.M | re.S)
    if not block:
        fail(f"{path} has no layer {name}")
    width = re.search(r"^\s*WIDTH ([\d.]+) ;", block.group(1), re.M)
    spacing = re.search(r"^\s*SPACING ([\d.]+) ;", block.group(1), re.M)
    if not width or not spacing:
        fail(f"no WIDTH or plain SPACING for {name} in {path}")
    return float(width.group(1)), float(spacing.group(1))


def net_statements(path):
    # Yield the header lines, then each net statement with its lines
    with open(path) as file:
        section = "head"
        lines = []
        for line in file:
            if section == "head":
                yield "line", line, None
                if line.startswith("NETS "):
                    section = "nets"
            elif section == "nets":
                if line.startswith("END NETS"):
                    section = "tail"
                    yield "line", line, None
                    continue
                lines.append(line)
                if line.rstrip().endswith(";"):
                    yield "net", lines, " ".join("".join(lines).split())
                    lines = []
            else:
                yield "line", line, None


def wiring(text):
    fields = text.rstrip(" ;").split(" + ")
    return " + ".join(field for field in fields[1:] if field.split()[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"))


def main():
    if len(sys.argv) != 5:
        fail("usage: a1_ndr_plant.py A0.def A1.def TECH.lef PLANTED.def")
    start, final, tech_lef, planted = sys.argv[1:]
    lef_width, lef_spacing = lef_layer(tech_lef, PLANT_LAYER)

    # Take the A0 wiring
    print(f"a1_ndr_plant: reading {start}")
    start_wiring = {}
    for kind, lines, text in net_statements(start):
        if kind == "net":
            start_wiring[text.split()[1]] = wiring(text)

    # Find a rewired net, the NDR spacing and a straight root-net wire on the layer
    print(f"a1_ndr_plant: reading {final}")
    units = None
    rules = {}
    rule = None
    rewired = []
    root = None
    for kind, lines, text in net_statements(final):
        if kind == "line":
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+) ;", lines)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*- (\S+)\s*$", lines)
            if match:
                rule = match.group(1)
            match = re.match(rf"\s*\+ LAYER {PLANT_LAYER} WIDTH (\d+) SPACING (\d+)", lines)
            if match and rule:
                rules[rule] = (int(match.group(1)), int(match.group(2)))
            continue
        name = text.split()[1]
        routes = wiring(text)
        if routes and start_wiring.get(name) != routes:
            rewired.append(name)
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if root or not match or match.group(1) not in rules:
            continue
        for x, y1, y2 in re.findall(rf"(?:ROUTED|NEW) {PLANT_LAYER} \( (-?\d+) (-?\d+) \) \( \* (-?\d+) \)", text):
            if abs(int(y2) - int(y1)) >= PLANT_LENGTH_UM * units:
                root = (name, match.group(1), int(x), min(int(y1), int(y2)))
                break
    if units is None or not rewired or root is None:
        fail(f"found units {units}, {len(rewired)} rewired nets and root wire {root}")
    net = sorted(rewired)[0]
    root_name, rule, x, y = root
    root_width, ndr_spacing = rules[rule]
    spacing = round(lef_spacing * units)
    if spacing >= ndr_spacing:
        fail(f"the LEF spacing {spacing} on {PLANT_LAYER} is not under {rule}'s {ndr_spacing}")

    # Put the new wire one LEF spacing beside the root wire
    # Both wires are centre lines, so half of each width is added to the edge spacing.
    centre = x + root_width // 2 + spacing + round(lef_width * units) // 2
    length = round(PLANT_LENGTH_UM * units)
    segment = f"      NEW {PLANT_LAYER} ( {centre} {y} ) ( * {y + length} ) ;\n"
    print(f"a1_ndr_plant: root net {root_name} ({rule}) has a {PLANT_LAYER} wire at x {x / units:.3f} um")
    with open(planted, "w") as out:
        for kind, lines, text in net_statements(final):
            if kind == "line":
                out.write(lines)
                continue
            if text.split()[1] == net:
                lines[-1] = lines[-1].rstrip().rstrip(";").rstrip() + "\n"
                lines.append(segment)
            out.writelines(lines)
    print(f"Planted net {net}: {PLANT_LAYER} wire ( {centre} {y} ) ( * {y + length} ), {spacing / units:.3f} um"
          f" from {root_name}, under the {ndr_spacing / units:.3f} um of {rule}")
    print(f"a1_ndr_plant: wrote {planted}")


main()
