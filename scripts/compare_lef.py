#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_lef.py: what differs between two abstracts of the block
# ----------------------------------------------------------------------
"""Compare the block's abstract LEF of two releases.

Reads the one MACRO of each file and prints, for each, its class, origin
and size, then every pin whose direction, use or shapes differ, pins that
only one file has, and the obstructions layer by layer (rectangle count
and summed area). The exit status is 0 when the files could be read, with
or without differences, and 2 when either file holds no MACRO or a line
inside the MACRO that this reader does not know, so that an unread
abstract never passes as an equal one.

Usage: compare_lef.py OLD.lef NEW.lef
"""

import re
import sys
from collections import defaultdict


class LefError(Exception):
    pass


def parse(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]
    macro = None
    pins = {}
    obs = defaultdict(list)
    size = origin = klass = None
    section = None        # None, 'pin', 'port', 'obs'
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        if not line or line.startswith('#'):
            continue
        words = line.rstrip(';').split()
        if macro is None:
            if words[0] == 'PROPERTYDEFINITIONS':
                section = 'definitions'
            elif section == 'definitions':
                if words[:2] == ['END', 'PROPERTYDEFINITIONS']:
                    section = None
            elif words[0] == 'MACRO':
                macro = words[1]
            continue
        head = words[0]
        if section is None:
            if head == 'CLASS':
                klass = ' '.join(words[1:])
            elif head == 'ORIGIN':
                origin = (float(words[1]), float(words[2]))
            elif head == 'SIZE':
                size = (float(words[1]), float(words[3]))
            elif head in ('FOREIGN', 'SYMMETRY', 'SITE', 'PROPERTY'):
                pass
            elif head == 'PIN':
                pin = {'name': words[1], 'direction': None, 'use': None, 'shapes': []}
                section = 'pin'
            elif head == 'OBS':
                section = 'obs'
            elif head == 'END' and len(words) > 1 and words[1] == macro:
                return {'macro': macro, 'class': klass, 'origin': origin, 'size': size,
                        'pins': pins, 'obs': obs}
            else:
                raise LefError(f'{path}:{number}: unknown line in MACRO: {line}')
        elif section == 'pin':
            if head == 'DIRECTION':
                pin['direction'] = words[1]
            elif head == 'USE':
                pin['use'] = words[1]
            elif head == 'SHAPE' or head.startswith('ANTENNA'):
                pass
            elif head == 'PORT':
                section = 'port'
            elif head == 'END' and words[1:] == [pin['name']]:
                pins[pin['name']] = pin
                section = None
            else:
                raise LefError(f'{path}:{number}: unknown line in PIN {pin["name"]}: {line}')
        elif section == 'port':
            if head == 'LAYER':
                layer = words[1]
            elif head == 'RECT':
                pin['shapes'].append((layer, tuple(round(float(w), 4) for w in words[1:5])))
            elif head == 'END':
                section = 'pin'
            else:
                raise LefError(f'{path}:{number}: unknown line in a port of {pin["name"]}: {line}')
        elif section == 'obs':
            if head == 'LAYER':
                layer = words[1]
            elif head == 'RECT':
                obs[layer].append(tuple(round(float(w), 4) for w in words[1:5]))
            elif head == 'END':
                section = None
            else:
                raise LefError(f'{path}:{number}: unknown line in OBS: {line}')
    raise LefError(f'{path}: no complete MACRO')


def area(rects):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in rects)


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-1], file=sys.stderr)
        return 2
    try:
        old, new = parse(argv[1]), parse(argv[2])
    except (LefError, OSError, ValueError, IndexError) as error:
        print(f'compare_lef: {error}', file=sys.stderr)
        return 2
    differences = 0
    for key in ('macro', 'class', 'origin', 'size'):
        same = old[key] == new[key]
        differences += not same
        print(f'{key:8s} {"same" if same else "DIFFERS"}: {old[key]} / {new[key]}')
    only_old = sorted(set(old['pins']) - set(new['pins']))
    only_new = sorted(set(new['pins']) - set(old['pins']))
    changed = []
    for name in sorted(set(old['pins']) & set(new['pins'])):
        a, b = old['pins'][name], new['pins'][name]
        if (a['direction'], a['use'], sorted(a['shapes'])) != (b['direction'], b['use'], sorted(b['shapes'])):
            changed.append(name)
    differences += len(only_old) + len(only_new) + len(changed)
    print(f'pins     {len(old["pins"])} / {len(new["pins"])}; only in the first {len(only_old)}, '
          f'only in the second {len(only_new)}, with other direction, use or shapes {len(changed)}')
    for name in only_old[:20] + only_new[:20] + changed[:20]:
        print(f'  pin {name}')
    print('obstructions by layer: rectangles and area (um2), first / second')
    for layer in sorted(set(old['obs']) | set(new['obs'])):
        a, b = old['obs'].get(layer, []), new['obs'].get(layer, [])
        same = sorted(a) == sorted(b)
        differences += not same
        print(f'  {layer:8s} {len(a):6d} {area(a):12.3f} / {len(b):6d} {area(b):12.3f}  '
              f'{"same" if same else "DIFFERS"}')
    print(f'{differences} differing items')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
