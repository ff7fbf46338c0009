# Layer XOR of two layouts

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL = re.compile(r"[MV][1-9]")


def read_layer_names(path):
    names = {}
    bases = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)", source)
        if not match:
            continue
        layer, datatype = int(match.group(1)), int(match.group(2))
        words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", name).split()
        if words:
            names[(layer, datatype)] = " ".join(words)
            bases.setdefault(layer, words[0])
    return names, bases


def read_layout(path):
    started = time.time()
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"layer_xor: {path} has {len(tops)} top cells, expected one")
    print(f"layer_xor: read {path} ({tops[0].name}, {layout.layers()} layers) "
          f"in {time.time() - started:.1f} s", flush=True)
    return layout, tops[0]


def read_texts(top, index, trans):
    texts = db.Texts(top.begin_shapes_rec(index), trans)
    return collections.Counter((text.string, text.x, text.y) for text in texts.each())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=25.0, help="tile edge in um")
    args = parser.parse_args()

    for path in (args.first, args.second, args.layers):
        if not os.path.isfile(path):
            print(f"layer_xor: FAIL, no file {path}")
            return 2

    names, bases = read_layer_names(args.layers)
    started = time.time()
    first, first_top = read_layout(args.first)
    second, second_top = read_layout(args.second)

    # List every layer of either layout, creating it empty where it is missing
    keys = set()
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)

    # XOR each layer tile by tile
    processor = db.TilingProcessor()
    processor.threads = args.threads
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    scale = db.ICplxTrans(second.dbu / first.dbu)
    results = {}
    script = []
    for number, (layer, datatype) in enumerate(keys):
        info = db.LayerInfo(layer, datatype)
        processor.input(f"a{number}", first.begin_shapes(first_top, first.layer(info)))
        processor.input(f"b{number}", second.begin_shapes(second_top, second.layer(info)), scale)
        results[(layer, datatype)] = db.Region()
        processor.output(f"x{number}", results[(layer, datatype)])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    xor_started = time.time()
    processor.execute("layer XOR")
    print(f"layer_xor: XOR of {len(keys)} layers on {args.threads} threads in "
          f"{time.time() - xor_started:.1f} s", flush=True)

    # Compare the labels, which the XOR does not see, by text and position
    # Cell pins repeat a label at one spot, so the labels are counted, not just collected.
    texts_started = time.time()
    label_changes = {}
    for layer, datatype in keys:
        info = db.LayerInfo(layer, datatype)
        before = read_texts(first_top, first.layer(info), db.ICplxTrans())
        after = read_texts(second_top, second.layer(info), scale)
        label_changes[(layer, datatype)] = sum(((before - after) + (after - before)).values())
    print(f"layer_xor: labels compared in {time.time() - texts_started:.1f} s", flush=True)

    # Report each layer, grouped as cell layers or metal
    area_unit = first.dbu * first.dbu
    cell_layers = []
    metal_layers = []
    print(f"{'layer':<22} {'GDS':>7} {'group':<6} {'area um2':>12} {'shapes':>8} {'labels':>8}")
    for key in keys:
        region = results[key]
        region.merge()
        group = "metal" if METAL.fullmatch(bases.get(key[0], "")) else "cell"
        name = names.get(key, f"{bases.get(key[0], 'unnamed')} ({key[0]}/{key[1]})")
        area = region.area() * area_unit
        count = region.count()
        labels = label_changes[key]
        print(f"{name:<22} {key[0]:>3}/{key[1]:<3} {group:<6} {area:12.4f} {count:8d} {labels:8d}")
        if count or labels:
            (metal_layers if group == "metal" else cell_layers).append(name)

    print(f"layer_xor: {len(metal_layers)} metal layers and {len(cell_layers)} cell layers differ, "
          f"{time.time() - started:.1f} s in all")
    if cell_layers:
        print(f"layer_xor: FAIL, layers below M1 differ: {', '.join(cell_layers)}")
        return 1
    if not metal_layers:
        print("layer_xor: FAIL, nothing differs on M1 to M9 or V1 to V9")
        return 1
    print(f"layer_xor: PASS, only metal differs ({', '.join(metal_layers)})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
