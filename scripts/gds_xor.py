#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files of the same top cell: which masks a change touches."""
import sys

import klayout.db as db

# IHP SG13G2 layer numbers of the masks that a routed block draws.
NAMES = {1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 10: "Metal2", 14: "pSD",
         19: "Via1", 29: "Via2", 30: "Metal3", 31: "NWell", 49: "Via3", 50: "Metal4", 66: "Via4",
         67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}


def load(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells")
    return layout, tops[0]


def main():
    old_path, new_path = sys.argv[1], sys.argv[2]
    old, old_top = load(old_path)
    new, new_top = load(new_path)
    store = db.DeepShapeStore()
    keys = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
    changed = 0
    print(f"{'layer':>8}  {'name':10}  {'old polygons':>12}  {'new polygons':>12}  {'xor polygons':>12}  {'xor area um2':>12}")
    for layer, datatype in keys:
        regions = []
        for layout, top in ((old, old_top), (new, new_top)):
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * old.dbu * old.dbu
        name = NAMES.get(layer, "") + ("" if datatype == 0 else f"/{datatype}")
        print(f"{layer:>5}/{datatype:<2}  {name:10}  {regions[0].count():>12}  {regions[1].count():>12}  {count:>12}  {area:>12.3f}")
        changed += count > 0
    print(f"layers that differ: {changed} of {len(keys)}")


if __name__ == "__main__":
    main()
