#!/usr/bin/env python3
"""Revision 2, third step: the changed nets' wiring from the scratch session's DEF,
spliced into the edited DEF, whose other nets keep release 1.2's wires."""

import argparse
import re
import sys


def net_entries(path):
    """Header, NETS entries by name (in order) and trailer of a DEF."""
    text = open(path).read()
    start = re.search(r'^NETS \d+ ;\n', text, re.M)
    end = re.search(r'^END NETS\n', text, re.M)
    if not start or not end:
        sys.exit(f'splice_def: {path} has no NETS section')
    entries = {}
    order = []
    body = text[start.end():end.start()]
    for match in re.finditer(r'^\s*- (\S+) .*?;\s*$', body, re.M | re.S):
        name = match.group(1)
        entries[name] = match.group(0)
        order.append(name)
    return text[:start.end()], entries, order, text[end.start():]


def changed_nets(report):
    names = []
    for line in open(report):
        fields = line.rstrip('\n').split('\t')
        if fields[0] == 'net':
            names.append(fields[1])
    if not names:
        sys.exit(f'splice_def: {report} names no net')
    return names


parser = argparse.ArgumentParser()
parser.add_argument('--edit', required=True, help="the edited DEF, changed nets unrouted")
parser.add_argument('--routed', required=True, help="the scratch session's DEF")
parser.add_argument('--base', required=True, help="release 1.2's final DEF")
parser.add_argument('--report', required=True, help="the change's report")
parser.add_argument('--output', required=True)
args = parser.parse_args()

head, edit, order, tail = net_entries(args.edit)
_, routed, _, _ = net_entries(args.routed)
_, base, _, _ = net_entries(args.base)
changed = changed_nets(args.report)

# Held nets: every net that the change does not name must keep its entry,
# pins and wires, exactly as in release 1.2.
errors = []
for name in order:
    if name in changed:
        continue
    if base.get(name) != edit[name]:
        errors.append(f'{name} differs from release 1.2')
for name in base:
    if name not in edit:
        errors.append(f'{name} of release 1.2 is missing')

# Changed nets: routed in the scratch session, with the pins of the edit
for name in changed:
    if name not in edit or name not in routed:
        errors.append(f'changed net {name} is missing')
        continue
    pins_edit = edit[name].split('+', 1)[0].split()
    pins_routed = routed[name].split('+', 1)[0].split()
    if sorted(pins_edit) != sorted(pins_routed):
        errors.append(f'changed net {name} has other pins after routing')
    if '+ ROUTED' not in routed[name] and len(pins_edit) > 6:
        errors.append(f'changed net {name} has no wires')
    edit[name] = routed[name]
if errors:
    for error in errors:
        print(f'splice_def: {error}', file=sys.stderr)
    sys.exit(1)

with open(args.output, 'w') as output:
    output.write(head)
    for name in order:
        output.write(edit[name] if edit[name].endswith('\n') else edit[name] + '\n')
    output.write(tail)
print(f'Splice: {len(changed)} changed nets from {args.routed}, {len(order) - len(changed)} nets as in {args.base}')
