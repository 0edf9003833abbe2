#!/usr/bin/env python3
"""Compare the size and the pins (name, direction, use, layers and shapes) of two abstract LEFs."""
import re
import sys

PIN = re.compile(r'^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$', re.M | re.S)


def read(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE (\S+) BY (\S+) ;', text, re.M)
    if not size:
        sys.exit(f'{path}: no SIZE')
    pins = {}
    for name, body in PIN.findall(text):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ['LAYER']:
                layer = words[1]
            elif words[:1] == ['RECT']:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
        attributes = tuple(re.findall(r'^\s*(DIRECTION|USE) (\S+) ;', body, re.M))
        pins[name] = (attributes, sorted(shapes))
    if not pins:
        sys.exit(f'{path}: no pins')
    return size.groups(), pins


def main():
    if len(sys.argv) != 3:
        sys.exit('usage: lef_pins.py released.lef new.lef')
    old_size, old = read(sys.argv[1])
    new_size, new = read(sys.argv[2])
    faults = []
    if old_size != new_size:
        faults.append(f'size {old_size} against {new_size}')
    faults += [f'pin {name} only in {sys.argv[1]}' for name in sorted(set(old) - set(new))]
    faults += [f'pin {name} only in {sys.argv[2]}' for name in sorted(set(new) - set(old))]
    faults += [f'pin {name} differs' for name in sorted(set(old) & set(new)) if old[name] != new[name]]
    for fault in faults[:20]:
        print(f'FAIL  {fault}')
    if faults:
        sys.exit(f'{len(faults)} differences')
    shapes = sum(len(pin[1]) for pin in new.values())
    print(f'PASS  size {new_size[0]} x {new_size[1]} um and {len(new)} pins ({shapes} shapes) equal')


if __name__ == '__main__':
    main()
