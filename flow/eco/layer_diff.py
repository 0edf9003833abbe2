import argparse
import os
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter, defaultdict

import klayout.db as db

KIT_LAYERS = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'KLayout', 'asap7.lyp')

parser = argparse.ArgumentParser(description='Compare two GDS files layer by layer.')
parser.add_argument('first', help='the earlier GDS')
parser.add_argument('second', help='the later GDS')
parser.add_argument('--top', required=True, help='top cell of both')
parser.add_argument('--layers', default=KIT_LAYERS if os.environ.get('FLOW_HOME') else None,
                    help='layer properties (.lyp) that name the layers')
parser.add_argument('--threads', type=int, default=4)
args = parser.parse_args()
start = time.time()


# LAYER NAMES
def read_names(path):
    names = {}
    for entry in tree.parse(path).getroot().iter('properties'):
        source = entry.findtext('source') or ''
        name = entry.findtext('name') or ''
        if '/' not in source:
            continue
        layer, datatype = source.split('@')[0].split('/')
        words = name.split()
        if words[1:2] == ['/']:
            words = words[3:]
        if words[1:] == ['drawing']:
            words = words[:1]
        names[(int(layer), int(datatype))] = ' '.join(words)
    return names


names = {}
if args.layers:
    try:
        names = read_names(args.layers)
    except (OSError, tree.ParseError) as error:
        sys.exit(f'error: cannot read {args.layers}: {error}')


# READ
def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f'error: cannot read {path}: {error}')
    if not layout.has_cell(args.top):
        sys.exit(f'error: {path} has no cell {args.top}')
    return layout


first = read(args.first)
second = read(args.second)
if abs(first.dbu - second.dbu) > 1e-12:
    sys.exit(f'error: database units differ ({first.dbu} and {second.dbu} um)')
print(f'first:  {args.first}, {first.cells()} cells')
print(f'second: {args.second}, {second.cells()} cells')
print(f'read in {time.time() - start:.1f} s')


# FLAT COUNTS
# Every placement of a cell counts, so a count is what a flat copy of the top would hold.
def key_of(layout, index):
    info = layout.get_info(index)
    return (info.layer, info.datatype)


def placements(layout):
    top = layout.cell(args.top)
    times = Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not times[index]:
            continue
        for instance in layout.cell(index).each_inst():
            times[instance.cell_index] += times[index] * instance.cell_inst.size()
    return times


def subtree_counts(layout):
    shapes = defaultdict(Counter)
    texts = defaultdict(Counter)
    for index in layout.each_cell_bottom_up():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            own = cell.shapes(layer)
            if own.is_empty():
                continue
            key = key_of(layout, layer)
            shapes[index][key] += own.size()
            texts[index][key] += sum(1 for _ in own.each(db.Shapes.STexts))
        for instance in cell.each_inst():
            size = instance.cell_inst.size()
            for key, count in shapes[instance.cell_index].items():
                shapes[index][key] += count * size
            for key, count in texts[instance.cell_index].items():
                texts[index][key] += count * size
    return shapes, texts


sides = {}
for side, layout in (('a', first), ('b', second)):
    shapes, texts = subtree_counts(layout)
    sides[side] = {'layout': layout, 'times': placements(layout), 'shapes': shapes, 'texts': texts}
top_index = {side: sides[side]['layout'].cell(args.top).cell_index() for side in sides}
keys = sorted(set(sides['a']['shapes'][top_index['a']]) | set(sides['b']['shapes'][top_index['b']]))


# HIERARCHICAL DIFFERENCES
# Cells are paired by name. A shape found in one file only counts once for each placement of its cell,
# and an instance found in one file only counts with every shape under it.
differ = Counter()
differ_texts = Counter()
where = {'a': None, 'b': None, 'layer': None}


def begin_cell(cell_a, cell_b):
    where['a'] = cell_a.cell_index() if cell_a else None
    where['b'] = cell_b.cell_index() if cell_b else None


def begin_layer(info, index_a, index_b):
    where['layer'] = (info.layer, info.datatype)


def shape_only(side, text=False):
    def handler(*_):
        times = sides[side]['times'][where[side]]
        differ[where['layer']] += times
        if text:
            differ_texts[where['layer']] += times
    return handler


def instance_only(side):
    def handler(array, *_):
        times = sides[side]['times'][where[side]] * array.size()
        for key, count in sides[side]['shapes'][array.cell_index].items():
            differ[key] += times * count
        for key, count in sides[side]['texts'][array.cell_index].items():
            differ_texts[key] += times * count
    return handler


diff = db.LayoutDiff()
diff.on_begin_cell = begin_cell
diff.on_begin_layer = begin_layer
for side in ('a', 'b'):
    for kind in ('polygon', 'path', 'box', 'edge', 'edge_pair'):
        setattr(diff, f'on_{kind}_in_{side}_only', shape_only(side))
    setattr(diff, f'on_text_in_{side}_only', shape_only(side, text=True))
    setattr(diff, f'on_instance_in_{side}_only', instance_only(side))
flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoProperties \
    | db.LayoutDiff.BoxesAsPolygons | db.LayoutDiff.PathsAsPolygons
diff.compare(first.cell(args.top), second.cell(args.top), flags)
print(f'hierarchy compared in {time.time() - start:.1f} s, {sum(1 for key in keys if differ[key])} layers to check')


# XOR
# Only a layer whose polygons differ in the hierarchy is flattened, in deep mode so that repeated cells
# are worked once.
store = db.DeepShapeStore()
store.threads = args.threads


def region(layout, key):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    return db.Region(layout.cell(args.top).begin_shapes_rec(index), store)


def label(key):
    return names.get(key, '')


def amount(count, word):
    return f'{count} {word}' if count == 1 else f'{count} {word}s'


print()
print('layer    name          first      second   result')
changed = []
for key in keys:
    counts = [sides[side]['shapes'][top_index[side]][key] for side in ('a', 'b')]
    line = f'{key[0]:>3d}/{key[1]:<4d} {label(key):12s} {counts[0]:9d}  {counts[1]:9d}   '
    polygons = differ[key] - differ_texts[key]
    if not differ[key]:
        print(line + 'same')
        continue
    area = 0.0
    pieces = 0
    if polygons:
        xor = region(first, key) ^ region(second, key)
        if not xor.is_empty():
            area = xor.area() * first.dbu * first.dbu
            pieces = xor.count()
    notes = []
    if pieces:
        notes.append(f'XOR {area:.4f} um2 in {amount(pieces, "polygon")}')
    if differ_texts[key]:
        notes.append(amount(differ_texts[key], 'differing text'))
    hierarchy = amount(differ[key], 'differing shape') + ' in the hierarchy'
    if notes:
        changed.append(key)
        print(line + 'changed, ' + ', '.join(notes) + f' ({hierarchy})')
    else:
        print(line + f'same, XOR empty ({hierarchy})')

print()
listed = ', '.join(label(key) or f'{key[0]}/{key[1]}' for key in changed)
print(f'changed layers: {listed or "none"} ({len(changed)} of {len(keys)}, {time.time() - start:.1f} s)')
