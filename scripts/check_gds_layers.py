import os
import re
import sys

REMOVED = ('M8', 'M9', 'V7', 'V8')


def fail(message):
    print('gds_layers: FAIL ' + message)
    sys.exit(1)


def layer_map(technology):
    if not os.path.isfile(technology):
        fail('no layer map ' + technology)
    text = open(technology).read()
    entries = {}
    for body in re.findall(r'<layer-map>layer_map\((.*?)\)</layer-map>', text):
        for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", body):
            entries[name] = (int(layer), int(datatype))
    if not entries:
        fail('no layer_map entries in ' + technology)
    return entries


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    gds = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, 'build/flow/6_final.gds')
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    stock = os.path.join(flow_home, 'platforms/asap7/KLayout/asap7.lyt')
    platform = os.environ.get('PLATFORM_DIR', os.path.join(root, 'build/platform/asap7_m7'))
    derived = os.path.join(platform, 'KLayout/asap7.lyt')

    try:
        import klayout.db as db
    except ImportError:
        fail('this Python has no klayout module: run it with $PYTHON_EXE')

    # GDS numbers of the removed layers, from the stock kit
    stock_map = layer_map(stock)
    derived_map = layer_map(derived)
    forbidden = {}
    for name, (layer, datatype) in stock_map.items():
        base = name.split('.')[0]
        if base in REMOVED:
            forbidden[layer] = base
    missing = [name for name in REMOVED if name not in forbidden.values()]
    if missing:
        fail('the stock layer map names no ' + ', '.join(missing))
    for name, (layer, datatype) in derived_map.items():
        if layer in forbidden:
            fail('the seven-layer map still gives %s on GDS layer %d, which is %s in the stock kit'
                 % (name, layer, forbidden[layer]))
    print('gds_layers: removed layers ' + ', '.join(
        '%s %d/*' % (forbidden[layer], layer) for layer in sorted(forbidden)))

    if not os.path.isfile(gds):
        fail('no GDS ' + gds)
    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail('cannot read %s: %s' % (gds, error))
    tops = layout.top_cells()
    if not tops:
        fail(gds + ' has no cells')

    # shapes over the whole hierarchy, every datatype
    failures = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in forbidden:
            continue
        for top in tops:
            count = 0
            cells = set()
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                count += 1
                cells.add(layout.cell(shapes.cell_index()).name)
                shapes.next()
            if count:
                failures += 1
                named = sorted(cells)
                print('gds_layers: FAIL %d shape%s on %s (%d/%d) under %s, in %s%s'
                      % (count, '' if count == 1 else 's', forbidden[info.layer], info.layer, info.datatype, top.name,
                         ', '.join(named[:5]), ' and others' if len(named) > 5 else ''))

    names = ', '.join(top.name for top in tops) if len(tops) <= 3 else '%d top cells' % len(tops)
    if failures:
        fail('%s (%s) has shapes on removed layers' % (gds, names))
    print('gds_layers: pass, %s (%s, %d cells, %d layers) has no shape on %s'
          % (gds, names, layout.cells(), len(layout.layer_indexes()), ', '.join(REMOVED)))


main()
