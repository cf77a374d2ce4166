"""Puts the routed spine back as ordinary wiring in a routed DEF.

usage: spine_def.py ROUTED_DEF SPINE_DEF OUT_DEF

The signal route holds the spine as special wiring, which extraction skips. Every net that SPINE_DEF
routes is taken out of ROUTED_DEF's SPECIALNETS, and its NETS entry is replaced by SPINE_DEF's, with
the wires, vias and patches that the scratch route gave it.
"""
import re
import sys


def entries(lines, section):
    """Yields (name, first, last) for each entry of a DEF section, last exclusive."""
    inside = False
    start = None
    for number, line in enumerate(lines):
        text = line.strip()
        if re.match(rf'^{section} \d+ ;', text):
            inside = True
            continue
        if inside and text == f'END {section}':
            return
        if not inside:
            continue
        if start is None and text.startswith('- '):
            start = number
        if start is not None and text.endswith(';'):
            yield lines[start].split()[1], start, number + 1
            start = None


def main(routed_path, spine_path, out_path):
    with open(spine_path) as handle:
        spine_lines = handle.readlines()
    spine = {}
    for name, first, last in entries(spine_lines, 'NETS'):
        text = ''.join(spine_lines[first:last])
        if '+ ROUTED' in text:
            spine[name] = spine_lines[first:last]
    if not spine:
        sys.exit(f'spine_def: no routed net in {spine_path}')

    with open(routed_path) as handle:
        lines = handle.readlines()
    drop = set()
    replace = {}
    special = [item for item in entries(lines, 'SPECIALNETS') if item[0] in spine]
    for name, first, last in special:
        drop.update(range(first, last))
    for name, first, last in entries(lines, 'NETS'):
        if name in spine:
            replace[first] = spine[name]
            drop.update(range(first + 1, last))
    if len(special) != len(spine) or len(replace) != len(spine):
        sys.exit(f'spine_def: {len(spine)} spine nets, {len(special)} special and {len(replace)} found in '
                 f'{routed_path}')

    with open(out_path, 'w') as out:
        for number, line in enumerate(lines):
            if number in replace:
                out.writelines(replace[number])
                continue
            if number in drop:
                continue
            found = re.match(r'^SPECIALNETS (\d+) ;', line.strip())
            if found:
                line = f'SPECIALNETS {int(found.group(1)) - len(special)} ;\n'
            out.write(line)
    print(f'spine_def: {len(spine)} spine nets restored as routed wiring')


if __name__ == '__main__':
    main(sys.argv[1], sys.argv[2], sys.argv[3])
