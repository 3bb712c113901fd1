#!/usr/bin/env python3
"""Routed length of the clock nets by layer, read from a DEF.

usage: clock_layers.py DEF [NETS_FILE]

Sums the wire length of every net marked USE CLOCK by routing layer, and
counts the clock nets with more than 50 um on met1 and met2. With
NETS_FILE (lines of 'net label ...'), it prints each listed net's length by
layer as well. A path continues on the other layer of each via it passes,
as DEF gives it. Anything in a routing statement that is not a point, a
via named in the DEF or the kit's via names, RECT, MASK, TAPER, TAPERRULE
or STYLE stops the script
with an error, as does a DEF without a NETS section or clock nets.
"""
import collections
import re
import sys

# The kit's via names: layers below and above
KIT_VIAS = {}
for stem, below, above in (('L1M1', 'li1', 'met1'), ('M1M2', 'met1', 'met2'), ('M2M3', 'met2', 'met3'),
                           ('M3M4', 'met3', 'met4'), ('M4M5', 'met4', 'met5')):
    for suffix in ('_PR', '_PR_MR', '_PR_R', '_PR_M', '_PR_C'):
        KIT_VIAS[stem + suffix] = (below, above)
LAYERS = {'li1', 'met1', 'met2', 'met3', 'met4', 'met5'}


def fail(text):
    sys.exit(f'FAIL clock_layers: {text}')


def route_lengths(name, body, vias, dbu):
    lengths = collections.Counter()
    for segment in re.split(r'\bNEW\b', body):
        tokens = segment.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in LAYERS:
            fail(f'net {name}: path on unknown layer {layer}')
        i = 1
        previous = None
        while i < len(tokens):
            token = tokens[i]
            if token == '(':
                end = tokens.index(')', i)
                values = tokens[i + 1:end]
                if len(values) not in (2, 3):
                    fail(f'net {name}: point {values}')
                if previous is None:
                    x, y = float(values[0]), float(values[1])
                else:
                    x = previous[0] if values[0] == '*' else float(values[0])
                    y = previous[1] if values[1] == '*' else float(values[1])
                    lengths[layer] += (abs(x - previous[0]) + abs(y - previous[1])) / dbu
                previous = (x, y)
                i = end + 1
            elif token == 'RECT':
                i = tokens.index(')', i) + 1
            elif token in ('MASK', 'TAPERRULE', 'STYLE'):
                i += 2
            elif token == 'TAPER':
                i += 1
            elif token in vias:
                below, above = vias[token]
                if layer not in (below, above):
                    fail(f'net {name}: via {token} on {layer}')
                layer = above if layer == below else below
                i += 1
            else:
                fail(f'net {name}: unparsed token {token}')
    return lengths


def main():
    if len(sys.argv) not in (2, 3):
        fail('usage: clock_layers.py DEF [NETS_FILE]')
    text = open(sys.argv[1]).read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    if not units or '\nNETS ' not in text or 'END NETS' not in text:
        fail(f'{sys.argv[1]} has no units or no NETS section')
    dbu = float(units.group(1))
    vias = dict(KIT_VIAS)
    for match in re.finditer(r'^\s*- (\S+) \+ VIARULE \S+.*?LAYERS (\S+) \S+ (\S+)', text, re.M):
        vias[match.group(1)] = (match.group(2), match.group(3))
    section = text[text.index('\nNETS '):text.index('END NETS')]
    totals = collections.Counter()
    nets = {}
    for statement in section.split(';'):
        statement = statement.strip()
        if not statement.startswith('-') or '+ USE CLOCK' not in statement:
            continue
        name = statement.split()[1]
        lengths = collections.Counter()
        for body in re.findall(r'\+ ROUTED (.*?)(?=\n\s*\+ |\Z)', statement, re.S):
            lengths.update(route_lengths(name, body, vias, dbu))
        nets[name] = lengths
        totals.update(lengths)
    if not nets:
        fail(f'{sys.argv[1]} has no clock nets')
    print('clock_layers: %d clock nets, %.1f mm of wire: %s' % (
        len(nets), sum(totals.values()) / 1000,
        ', '.join(f'{layer} {totals[layer] / 1000:.1f} mm' for layer in sorted(totals))))
    low = sum(1 for lengths in nets.values() if lengths['met1'] + lengths['met2'] > 50)
    print(f'clock_layers: {low} clock nets with more than 50 um on met1 and met2')
    if len(sys.argv) == 3:
        for line in open(sys.argv[2]):
            fields = line.split()
            if not fields:
                continue
            if fields[0] not in nets:
                fail(f'listed net {fields[0]} is not a clock net of the DEF')
            lengths = nets[fields[0]]
            print('  %-10s %-55s %s' % (fields[0], ' '.join(fields[1:2]),
                                       ', '.join(f'{layer} {lengths[layer]:.0f}' for layer in sorted(lengths))))


main()
