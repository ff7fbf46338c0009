# Bad and good inputs for the layer XOR

import sys

import klayout.db as db

SKIPPED = ("TAPCELL", "FILLER", "DECAP")


def main():
    source, folder = sys.argv[1], sys.argv[2]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cell()
    print(f"layer_xor_cases: read {source}", flush=True)

    # Move one logic cell two sites to the right
    instances = sorted((instance for instance in top.each_inst()
                        if not instance.cell.name.startswith(SKIPPED)
                        and instance.cell.name.endswith("_ASAP7_75t_R")),
                       key=lambda instance: (instance.cell.name, instance.trans.disp.x, instance.trans.disp.y))
    moved = instances[0]
    before = moved.dcplx_trans.disp
    moved.transform(db.DTrans(0.108, 0.0))
    layout.write(f"{folder}/moved_cell.gds")
    print(f"layer_xor_cases: moved {moved.cell.name} from ({before.x:.3f}, {before.y:.3f}) "
          f"by 0.108 um into {folder}/moved_cell.gds", flush=True)
    moved.transform(db.DTrans(-0.108, 0.0))

    # Add one M3 wire at the lower left corner of the die
    box = db.DBox(0.2, 0.2, 1.2, 0.218)
    top.shapes(layout.layer(db.LayerInfo(30, 0))).insert(box)
    layout.write(f"{folder}/extra_m3.gds")
    print(f"layer_xor_cases: added an M3 box {box} into {folder}/extra_m3.gds")


if __name__ == "__main__":
    main()
