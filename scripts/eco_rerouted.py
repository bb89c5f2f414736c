#!/usr/bin/env python3
"""Lists the nets whose wiring differs between two DEF files of one layout.

usage: eco_rerouted.py START.def FINAL.def ECO_CHANGES

Each signal net's routing statements are compared as text. A net that the ECO's
record of changes names ('net NAME') is counted as changed by the ECO, every other
as routed again by the router.
"""
import re
import sys


def net_routes(path):
    routes = {}
    section = False
    name = None
    body = []
    for line in open(path):
        if line.startswith('NETS '):
            section = True
            continue
        if not section:
            continue
        if line.startswith('END NETS'):
            break
        stripped = line.strip()
        if stripped.startswith('- '):
            name = stripped.split()[1]
            body = []
        elif name is not None:
            body.append(stripped)
        if stripped.endswith(';') and name is not None:
            text = ' '.join(body)
            # Only the wiring counts, not the pin list before it
            found = re.search(r'\+ (ROUTED|FIXED|COVER|NOSHIELD)\b.*', text)
            routes[name] = found.group(0) if found else ''
            name = None
    if not routes:
        raise SystemExit('eco_rerouted: no NETS section in %s' % path)
    return routes


def main():
    start_path, final_path, changes_path = sys.argv[1:4]
    start = net_routes(start_path)
    final = net_routes(final_path)
    changed = set()
    for line in open(changes_path):
        fields = line.split()
        if len(fields) == 2 and fields[0] == 'net':
            changed.add(fields[1])
    by_eco, by_router = [], []
    for name in sorted(set(start) | set(final)):
        if start.get(name) != final.get(name):
            (by_eco if name in changed else by_router).append(name)
    for name in by_eco:
        print('REROUTED eco %s' % name)
    for name in by_router:
        print('REROUTED router %s' % name)
    print('REROUTED %d nets: %d changed by the ECO, %d more by the router' % (
        len(by_eco) + len(by_router), len(by_eco), len(by_router)))


if __name__ == '__main__':
    main()
