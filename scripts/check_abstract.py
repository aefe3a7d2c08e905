import os
import re
import sys

DIE = (223.56, 186.30)
KEEP_OUT = (0.4 * DIE[0], 0.0, 0.4 * DIE[0] + 24.0, 24.0)
ROUTING = ['M%d' % level for level in range(1, 8)]
REMOVED = ('M8', 'M9', 'V7', 'V8')

# M7 straps: VDD on 2.16 + 10.8k um, VSS 5.4 um east, five fingers each
STRAP_START = {'VDD': 2.16, 'VSS': 7.56}
STRAP_PITCH = 10.8
FINGER_WIDTH = 0.544
FINGER_OFFSETS = (-1.6, -0.8, 0.0, 0.8, 1.6)
EPSILON = 0.0005

failures = []


def fail(message):
    print('abstract: FAIL ' + message)
    failures.append(message)


def stop(message):
    print('abstract: FAIL ' + message)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop('no file ' + path)
    return open(path).read()


def parse_lef(text):
    macro = {'size': None, 'pins': {}, 'obstructions': {}, 'layers': set()}
    pin = None
    in_obs = False
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(';', ' ; ').split()
        if not words or words[0].startswith('#'):
            continue
        key = words[0]
        if key == 'SIZE':
            macro['size'] = (float(words[1]), float(words[3]))
        elif key == 'PIN':
            pin = words[1]
            macro['pins'][pin] = {'use': 'SIGNAL', 'rects': []}
        elif key == 'USE' and pin:
            macro['pins'][pin]['use'] = words[1]
        elif key == 'OBS':
            in_obs = True
        elif key == 'LAYER':
            layer = words[1]
            macro['layers'].add(layer)
        elif key == 'RECT':
            try:
                rect = tuple(float(value) for value in words[1:5])
            except ValueError:
                stop('unparsed line %d: %s' % (number, line.strip()))
            if in_obs:
                macro['obstructions'].setdefault(layer, []).append(rect)
            elif pin:
                macro['pins'][pin]['rects'].append((layer, rect))
            else:
                stop('rectangle outside a pin or obstruction on line %d' % number)
        elif key == 'END' and len(words) > 1 and words[1] == pin:
            pin = None
        elif key == 'END' and in_obs and len(words) == 1:
            in_obs = False
    if macro['size'] is None:
        stop('the abstract has no SIZE')
    return macro


def expand(name, msb, lsb):
    if not msb:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return ['%s[%d]' % (name, index) for index in range(low, high + 1)]


def netlist_ports(text, design):
    match = re.search(r'\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule' % re.escape(design), text, re.S)
    if not match:
        stop('no module %s in the netlist' % design)
    ports = set()
    for direction, msb, lsb, names in re.findall(
            r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);', match.group(2), re.M):
        for name in names.split(','):
            ports.update(expand(name.strip().lstrip('\\'), msb, lsb))
    if not ports:
        stop('no port declarations in module %s' % design)
    return ports


def liberty_pins(text, design):
    match = re.search(r'\bcell\s*\(\s*"?%s"?\s*\)' % re.escape(design), text)
    if not match:
        stop('no cell %s in the Liberty model' % design)
    widths = {}
    for name, body in re.findall(r'type\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        width = re.search(r'bit_from\s*:\s*(\d+).*?bit_to\s*:\s*(\d+)', body, re.S)
        if width:
            widths[name] = (width.group(1), width.group(2))
    body = text[match.end():]
    pins = set()
    for kind, name in re.findall(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)', body):
        if kind == 'bus':
            bus_type = re.search(r'bus\s*\(\s*"?%s"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?' % re.escape(name), body)
            if not bus_type or bus_type.group(1) not in widths:
                stop('bus %s of the Liberty model has no width' % name)
            pins.update(expand(name, *widths[bus_type.group(1)]))
        elif '[' in name or not any(pin.startswith(name + '[') for pin in pins):
            pins.add(name)
    if not pins:
        stop('the Liberty model has no pins')
    return pins


def on_pattern(net, left, right):
    centre = (left + right) / 2
    if abs(right - left - FINGER_WIDTH) > EPSILON:
        return False
    for offset in FINGER_OFFSETS:
        steps = (centre - offset - STRAP_START[net]) / STRAP_PITCH
        if abs(steps - round(steps)) * STRAP_PITCH < EPSILON and round(steps) >= 0:
            return True
    return False


def listed(names, limit=6):
    names = sorted(names)
    return ', '.join(names[:limit]) + (' and %d more' % (len(names) - limit) if len(names) > limit else '')


def main():
    if len(sys.argv) < 4:
        stop('usage: check_abstract.py ABSTRACT.lef NETLIST.v MODEL.lib [MODEL.lib ...]')
    lef_path, netlist_path, liberty_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    macro = parse_lef(read(lef_path))
    design = os.path.basename(lef_path).split('.')[0]

    # outline
    width, height = macro['size']
    if abs(width - DIE[0]) > EPSILON or abs(height - DIE[1]) > EPSILON:
        fail('size %.3f x %.3f um, the die is %.2f x %.2f' % (width, height, DIE[0], DIE[1]))
    else:
        print('abstract: size %.3f x %.3f um' % (width, height))

    # layers
    removed = sorted(set(REMOVED) & macro['layers'])
    if removed:
        fail('the abstract uses %s' % ', '.join(removed))

    # pins against netlist and models
    signal_pins = {name for name, pin in macro['pins'].items() if pin['use'] not in ('POWER', 'GROUND')}
    ports = netlist_ports(read(netlist_path), design)
    for label, other in [('netlist ' + netlist_path, ports)] + [
            ('model ' + path, liberty_pins(read(path), design)) for path in liberty_paths]:
        if signal_pins - other:
            fail('%d pins not in the %s: %s' % (len(signal_pins - other), label, listed(signal_pins - other)))
        if other - signal_pins:
            fail('%d ports of the %s have no pin: %s' % (len(other - signal_pins), label, listed(other - signal_pins)))
    print('abstract: %d signal pins, %d netlist ports, %d models' % (len(signal_pins), len(ports), len(liberty_paths)))

    # signal pins on the edge
    for name in sorted(signal_pins):
        rects = macro['pins'][name]['rects']
        if not rects:
            fail('pin %s has no shape' % name)
        for layer, (x0, y0, x1, y1) in rects:
            if layer not in ROUTING:
                fail('pin %s on %s' % (name, layer))
            if min(x0, y0) > EPSILON and x1 < width - EPSILON and y1 < height - EPSILON:
                fail('pin %s at %.3f %.3f is off the edge' % (name, x0, y0))

    # keep-out on every layer
    for layer in ROUTING:
        covered = any(x0 <= KEEP_OUT[0] + EPSILON and y0 <= KEEP_OUT[1] + EPSILON and x1 >= KEEP_OUT[2] - EPSILON
                      and y1 >= KEEP_OUT[3] - EPSILON for x0, y0, x1, y1 in macro['obstructions'].get(layer, []))
        if not covered:
            fail('the keep-out is not obstructed on %s' % layer)

    # supply pins on the strap pattern
    for net in ('VDD', 'VSS'):
        if net not in macro['pins']:
            fail('no supply pin %s' % net)
            continue
        edges = {'north': 0, 'south': 0, 'east': 0, 'west': 0}
        for layer, (x0, y0, x1, y1) in macro['pins'][net]['rects']:
            if layer == 'M7':
                if not on_pattern(net, x0, x1):
                    fail('%s pin on M7 at x %.3f to %.3f is off the strap pattern' % (net, x0, x1))
                if y0 <= EPSILON:
                    edges['south'] += 1
                elif y1 >= height - EPSILON:
                    edges['north'] += 1
                else:
                    fail('%s pin on M7 at y %.3f to %.3f meets neither north nor south edge' % (net, y0, y1))
            elif layer == 'M6':
                if x0 <= EPSILON:
                    edges['west'] += 1
                elif x1 >= width - EPSILON:
                    edges['east'] += 1
                else:
                    fail('%s pin on M6 at x %.3f to %.3f meets neither east nor west edge' % (net, x0, x1))
            else:
                fail('%s pin on %s' % (net, layer))
        for side, count in edges.items():
            if not count:
                fail('%s has no pin on the %s edge' % (net, side))
        print('abstract: %s pins: %s' % (net, ', '.join('%s %d' % item for item in edges.items())))

    if failures:
        print('abstract: FAIL %d problems in %s' % (len(failures), lef_path))
        sys.exit(1)
    print('abstract: pass, %s' % lef_path)


main()
