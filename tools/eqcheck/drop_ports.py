#!/usr/bin/env python3
"""Copy a flat netlist with the named output ports turned into internal wires."""
import re
import sys


def drop_ports(text, top, names):
    module = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
    if not module:
        sys.exit(f"drop_ports: module {top} not found")
    ports = [p.strip() for p in module.group(1).split(',')]
    missing = [n for n in names if n not in ports]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ', '.join(p for p in ports if p not in names)
    text = text[:module.start(1)] + kept + text[module.end(1):]
    for name in names:
        declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)' + re.escape(name) + r'\s*;', re.M)
        text, count = declaration.subn(lambda m: m.group(1) + 'wire' + m.group(2) + name + ';', text, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text


if __name__ == '__main__':
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP IN.v OUT.v PORT...")
    top, source, target, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, 'w') as handle:
        handle.write(drop_ports(text, top, names))
