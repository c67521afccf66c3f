"""Layers of two GDS files that differ, by XOR of their flattened shapes (run in KLayout)."""

import re
import sys

import klayout.db as db


def layers(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}


def main(first, second, names):
    a = db.Layout()
    a.read(first)
    b = db.Layout()
    b.read(second)
    a_layers = layers(a)
    b_layers = layers(b)
    top_a = a.top_cell()
    top_b = b.top_cell()
    # Deep regions keep the cell hierarchy, so unchanged cells cost little.
    store = db.DeepShapeStore()
    store.threads = 4
    differing = 0
    for key in sorted(set(a_layers) | set(b_layers)):
        name = names.get(key, f'{key[0]}/{key[1]}')
        region_a = db.Region(top_a.begin_shapes_rec(a_layers[key]), store) if key in a_layers else db.Region()
        region_b = db.Region(top_b.begin_shapes_rec(b_layers[key]), store) if key in b_layers else db.Region()
        difference = region_a ^ region_b
        area = difference.area() * a.dbu * a.dbu
        state = 'differs' if not difference.is_empty() else 'equal'
        if state == 'differs':
            differing += 1
        print(f'masks: {name} ({key[0]}/{key[1]}) {state}, {difference.count()} shapes, {area:.4f} um2 of XOR')
    print(f'masks: {differing} layers differ')


def layer_names(properties):
    """Names from a KLayout layer properties file, such as '19 / 0 M1 drawing'."""
    names = {}
    for layer, datatype, name, purpose in re.findall(r'<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+(\S+)\s*</name>',
                                                     open(properties).read()):
        names[(int(layer), int(datatype))] = name if purpose == 'drawing' else f'{name} {purpose}'
    return names


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2], layer_names(sys.argv[3]) if len(sys.argv) > 3 else {})
