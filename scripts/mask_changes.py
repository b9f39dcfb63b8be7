#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


class CannotRun(Exception):
    pass


# LAYER NAMES
# The flow's stream-out map in the technology file names the routing layers,
# and the layer properties name the base layers of the cells.
def layer_names(platform_dir):
    technology = os.path.join(platform_dir, 'KLayout', 'asap7.lyt')
    properties = os.path.join(platform_dir, 'KLayout', 'asap7.lyp')
    names = {}
    try:
        for element in ElementTree.parse(properties).getroot().iter('properties'):
            source = element.findtext('source', '')
            label = element.findtext('name', '')
            match = re.match(r'(\d+)/(\d+)@', source)
            text = re.match(r'\s*\d+\s*/\s*\d+\s+(.*\S)', label)
            if match and text:
                names[(int(match.group(1)), int(match.group(2)))] = re.sub(r' drawing$', '', text.group(1))
        maps = [element.text or '' for element in ElementTree.parse(technology).getroot().iter('layer-map')]
    except (OSError, ElementTree.ParseError) as error:
        raise CannotRun(f'cannot read the layer names: {error}')
    for text in maps:
        for name, layer, datatype in re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", text):
            names[(int(layer), int(datatype))] = name
    if not names:
        raise CannotRun(f'{technology} and {properties} name no layer')
    return names


def read_top(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise CannotRun(f'{path} is missing or unreadable')
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f'cannot read {path}: {error}')
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CannotRun(f'{path} has {len(tops)} top cells, not one')
    return layout, tops[0]


def layer_index(layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        index = layout.insert_layer(db.LayerInfo(layer, datatype))
    return index


def labels(top, index):
    return {(text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each()}


def main():
    parser = argparse.ArgumentParser(description='Layer by layer XOR of two GDS files.')
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('csv')
    parser.add_argument('--platform', default=os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7'))
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--tile', type=float, default=20.0, help='tile edge in um')
    arguments = parser.parse_args()

    start = time.time()
    names = layer_names(arguments.platform)
    before, before_top = read_top(arguments.before)
    after, after_top = read_top(arguments.after)
    if before_top.name != after_top.name:
        print(f'note: the top cells differ in name, {before_top.name} and {after_top.name}')
    keys = set()
    for layout in (before, after):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))
    keys = sorted(keys)
    loaded = time.time()

    # TILED XOR
    # Every layer goes through one pass over the tiles, so each tile is
    # flattened once for all of them.
    processor = db.TilingProcessor()
    processor.dbu = min(before.dbu, after.dbu)
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    results = {}
    script = []
    for number, (layer, datatype) in enumerate(keys):
        processor.input(f'a{number}', before, before_top.cell_index(), layer_index(before, layer, datatype))
        processor.input(f'b{number}', after, after_top.cell_index(), layer_index(after, layer, datatype))
        results[(layer, datatype)] = db.Region()
        processor.output(f'x{number}', results[(layer, datatype)])
        script.append(f'_output(x{number}, a{number} ^ b{number})')
    processor.queue('; '.join(script))
    processor.execute('mask changes')
    compared = time.time()

    # RESULTS PER LAYER
    # Labels are texts, which an XOR of polygons does not see. They are
    # compared by string and place.
    rows = []
    for layer, datatype in keys:
        region = results[(layer, datatype)]
        region.merge()
        area = region.area() * processor.dbu * processor.dbu
        shapes = region.count()
        texts_before = labels(before_top, layer_index(before, layer, datatype))
        texts_after = labels(after_top, layer_index(after, layer, datatype))
        label_changes = len(texts_before ^ texts_after)
        name = names.get((layer, datatype), f'{layer}/{datatype}')
        differs = shapes > 0 or label_changes > 0
        rows.append([name, layer, datatype, 'yes' if differs else 'no', f'{area:.4f}', shapes, label_changes])
    finished = time.time()

    with open(arguments.csv, 'w', newline='') as file:
        writer = csv.writer(file)
        writer.writerow(['name', 'gds_layer', 'datatype', 'differs', 'xor_area_um2', 'xor_shapes', 'label_changes'])
        writer.writerows(rows)

    changed = [row for row in rows if row[3] == 'yes']
    print(f'{arguments.before} against {arguments.after}: {len(changed)} of {len(rows)} layers differ')
    if changed:
        print(f'{"layer":<16} {"GDS":>9} {"XOR um2":>14} {"shapes":>9} {"labels":>7}')
        for name, layer, datatype, _, area, shapes, label_changes in changed:
            print(f'{name:<16} {f"{layer}/{datatype}":>9} {float(area):>14.4f} {shapes:>9} {label_changes:>7}')
    print(f'read {loaded - start:.1f} s, XOR {compared - loaded:.1f} s, counts {finished - compared:.1f} s, '
          f'{arguments.threads} threads, {arguments.tile:g} um tiles')
    print(f'wrote {arguments.csv}')
    return 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f'mask_changes: {error}', file=sys.stderr)
        sys.exit(2)
