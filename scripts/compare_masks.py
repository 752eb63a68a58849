#!/usr/bin/env python3
# Front-end mask comparison

import argparse
import sys
import time

import klayout.db as kdb

# Metal1 and every layer above it, with the pad and text layers. All other
# layers of either GDS are front-end and must match shape for shape.
BACK_END = {
    8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
    66: "Via4", 67: "Metal5", 36: "MIM", 129: "Vmim", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2", 9: "Passiv", 41: "dfpad", 98: "Polimide", 63: "TEXT",
    160: "NoMetFiller",
}


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"FAIL cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"FAIL {path} has {len(tops)} top cells")
    return layout, tops[0]


def layer_map(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def xor_count(base, eco, key, threads, tile_um):
    """Shapes of the XOR of one layer, counted tile by tile over both layouts."""
    base_layout, base_top, base_layers = base
    eco_layout, eco_top, eco_layers = eco
    processor = kdb.TilingProcessor()
    processor.dbu = base_layout.dbu
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    for name, (layout, top, layers) in (("a", base), ("b", eco)):
        if key in layers:
            processor.input(name, layout, top.cell_index(), layers[key])
        else:
            processor.input(name, kdb.Region())
    result = kdb.Region()
    processor.output("o", result)
    processor.queue("_output(o, a ^ b)")
    processor.execute(f"xor {key[0]}/{key[1]}")
    return result.count(), result.area()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="GDS of the base layout")
    parser.add_argument("--eco", required=True, help="GDS after the metal-only change")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=400.0)
    args = parser.parse_args()

    start = time.time()
    print(f"reading {args.base}", flush=True)
    base_layout, base_top = read(args.base)
    print(f"reading {args.eco}", flush=True)
    eco_layout, eco_top = read(args.eco)
    if abs(base_layout.dbu - eco_layout.dbu) > 1e-12:
        sys.exit(f"FAIL database units differ: {base_layout.dbu} and {eco_layout.dbu}")
    if base_top.bbox() != eco_top.bbox():
        print(f"note: the outlines differ: {base_top.bbox()} and {eco_top.bbox()}")

    base = (base_layout, base_top, layer_map(base_layout))
    eco = (eco_layout, eco_top, layer_map(eco_layout))
    keys = sorted(k for k in set(base[2]) | set(eco[2]) if k[0] not in BACK_END)
    if not keys:
        sys.exit("FAIL no front-end layer in either GDS")

    differing = 0
    print(f"{'layer':>9} {'xor shapes':>11} {'xor area um2':>13}")
    for key in keys:
        count, area = xor_count(base, eco, key, args.threads, args.tile_um)
        area_um2 = area * base_layout.dbu * base_layout.dbu
        flag = "" if count == 0 else "  DIFFERS"
        print(f"{key[0]:>5}/{key[1]:<3} {count:>11} {area_um2:>13.3f}{flag}", flush=True)
        differing += count > 0

    print(f"{len(keys)} front-end layers compared in {time.time() - start:.0f} s")
    if differing:
        print(f"FAIL {differing} front-end layers differ")
        return 1
    print("PASS every front-end layer equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
