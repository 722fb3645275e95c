#!/usr/bin/env python3
"""usage: merge_scan_arcs.py FUNCTIONAL.lib SCAN.lib OUT.lib PIN_PATTERN...

Writes FUNCTIONAL.lib (timed with scan_en held at 0) to OUT.lib with the pins that match
a pattern taken whole from SCAN.lib (the same cell timed with scan_en free).
"""

import re
import sys

TOKEN = re.compile(r'/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, args, start):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attrs = {}
        self.groups = []


def parse(text):
    tokens = [(m.group(), m.start(), m.end()) for m in TOKEN.finditer(text)
              if not m.group().startswith('/*') and m.group() != '\\\n']
    root = Group('', [], 0)
    stack = [root]
    index = 0
    while index < len(tokens):
        word, start, end = tokens[index]
        if word == '}':
            stack.pop().end = end
            index += 1
        elif word == ';':
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1][0] == ':':
            index += 2
            value = []
            while tokens[index][0] not in (';', '}'):
                value.append(tokens[index][0])
                index += 1
            stack[-1].attrs.setdefault(word, ' '.join(value).strip('"'))
        elif index + 1 < len(tokens) and tokens[index + 1][0] == '(':
            index += 2
            args = []
            while tokens[index][0] != ')':
                if tokens[index][0] != ',':
                    args.append(tokens[index][0].strip('"'))
                index += 1
            index += 1
            if index < len(tokens) and tokens[index][0] == '{':
                group = Group(word, args, start)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
        else:
            raise SystemExit(f'unexpected "{word}" at offset {start}')
    if len(stack) != 1:
        raise SystemExit('unbalanced braces')
    return root


def cell_of(root, path):
    libraries = [group for group in root.groups if group.kind == 'library']
    cells = [group for group in libraries[0].groups if group.kind == 'cell'] if libraries else []
    if len(cells) != 1:
        raise SystemExit(f'{path}: expected one library with one cell, found {len(cells)} cells')
    return libraries[0], cells[0]


def matches(name, pattern):
    return re.fullmatch(re.escape(pattern).replace(r'\*', '.*'), name) is not None


def pins(cell):
    found = {}
    for group in cell.groups:
        members = group.groups if group.kind == 'bus' else [group]
        for pin in members:
            if pin.kind == 'pin':
                found[pin.args[0]] = pin
    return found


def arcs(pin):
    """Timing groups by related pin, type, sense and early or late."""
    found = {}
    for group in pin.groups:
        if group.kind == 'timing':
            key = (group.attrs.get('related_pin', ''), group.attrs.get('timing_type', 'combinational'),
                   group.attrs.get('timing_sense', ''), 'early' if 'sdf_cond' in group.attrs else 'late')
            found[key] = group
    return found


def tables(text, group):
    body = text[group.start:group.end]
    return [[float(value) for value in row.split(',')]
            for row in re.findall(r'"([-0-9.eE,]+)"', body)]


def largest_difference(text_a, group_a, text_b, group_b):
    values_a = tables(text_a, group_a)
    values_b = tables(text_b, group_b)
    if [len(row) for row in values_a] != [len(row) for row in values_b]:
        return float('inf')
    return max((abs(a - b) for row_a, row_b in zip(values_a, values_b) for a, b in zip(row_a, row_b)), default=0.0)


def main(argv):
    if len(argv) < 5:
        raise SystemExit(__doc__.strip())
    functional_path, scan_path, out_path, patterns = argv[1], argv[2], argv[3], argv[4:]
    functional_text = open(functional_path).read()
    scan_text = open(scan_path).read()
    functional_library, functional_cell = cell_of(parse(functional_text), functional_path)
    scan_library, scan_cell = cell_of(parse(scan_text), scan_path)
    functional_pins = pins(functional_cell)
    scan_pins = pins(scan_cell)
    if set(functional_pins) != set(scan_pins):
        raise SystemExit(f'the two models differ in their pins: {sorted(set(functional_pins) ^ set(scan_pins))}')

    taken = sorted(name for name in scan_pins if any(matches(name, pattern) for pattern in patterns))
    unmatched = [pattern for pattern in patterns if not any(matches(name, pattern) for name in taken)]
    if unmatched:
        raise SystemExit(f'no pin matches {unmatched}')

    # the scan model must time every taken output from a clock, and every taken input against one
    clock = [name for name, pin in functional_pins.items() if pin.attrs.get('clock') == 'true']
    missing = []
    for name in taken:
        kinds = {(related, kind) for related, kind, _, _ in arcs(scan_pins[name])}
        if scan_pins[name].attrs.get('direction') == 'output':
            needed = [(related, 'rising_edge') for related in clock]
        else:
            needed = [(related, kind) for related in clock for kind in ('setup_rising', 'hold_rising')]
        missing += [f'{name} {kind} from {related}' for related, kind in needed if (related, kind) not in kinds]
    if missing:
        raise SystemExit(f'{scan_path} lacks {len(missing)} scan arcs: {", ".join(missing[:8])}')

    # arcs kept from the functional model, against the scan model's
    worst = (0.0, 'none')
    for name, pin in functional_pins.items():
        if name in taken:
            continue
        scan_arcs = arcs(scan_pins[name])
        for key, group in arcs(pin).items():
            difference = largest_difference(functional_text, group, scan_text, scan_arcs[key]) \
                if key in scan_arcs else float('inf')
            if difference > worst[0]:
                worst = (difference, f'{name} {key[1]} from {key[0]} ({key[3]})')
        for key in set(scan_arcs) - set(arcs(pin)):
            worst = (float('inf'), f'{name} {key[1]} from {key[0]} ({key[3]}), in the scan model alone')

    # templates: an equal one of the functional model where it has one, else a copy under a new name
    def body(text, group):
        return re.sub(r'\s+', ' ', text[text.index('{', group.start):group.end])

    functional_templates = {body(functional_text, group): group.args[0]
                            for group in functional_library.groups if group.kind == 'lu_table_template'}
    scan_templates = {group.args[0]: group for group in scan_library.groups if group.kind == 'lu_table_template'}
    renamed = {}
    added = []
    for name in taken:
        pin = scan_pins[name]
        for template in re.findall(r'\((\w+)\)\s*\{', scan_text[pin.start:pin.end]):
            if template in renamed or template not in scan_templates:
                continue
            group = scan_templates[template]
            text = body(scan_text, group)
            if text in functional_templates:
                renamed[template] = functional_templates[text]
            else:
                renamed[template] = f'scan_{template}'
                added.append(f'  lu_table_template({renamed[template]}) ' + scan_text[scan_text.index('{', group.start):group.end])
                functional_templates[text] = renamed[template]

    def rename(match):
        return f'({renamed.get(match.group(1), match.group(1))})'

    edits = []
    for name in taken:
        old = functional_pins[name]
        new = scan_pins[name]
        edits.append((old.start, old.end, re.sub(r'\((\w+)\)(?=\s*\{)', rename, scan_text[new.start:new.end])))

    # user attributes of the taken pins need their define
    used = {word for name in taken for word in scan_pins[name].attrs}
    missing_defines = [line.strip() for line in re.findall(r'^[ \t]*define\s*\(.*$', scan_text, re.M)
                       if re.match(r'define\s*\(\s*(\w+)', line.strip()).group(1) in used and line.strip() not in functional_text]

    templates = [group for group in functional_library.groups if group.kind == 'lu_table_template']
    anchor = templates[-1].end if templates else functional_text.index('{', functional_library.start) + 1
    edits.append((anchor, anchor, ''.join('\n' + text for text in added)))
    first_define = re.search(r'^[ \t]*define\s*\(.*$', functional_text, re.M)
    define_at = first_define.start() if first_define else anchor
    edits.append((define_at, define_at, ''.join(f'  {line}\n' for line in missing_defines)))

    merged = functional_text
    for start, end, text in sorted(edits, key=lambda edit: (edit[0], edit[1]), reverse=True):
        merged = merged[:start] + text + merged[end:]
    note = (f'/* Generated by scripts/merge_scan_arcs.py: the arcs of {functional_path} (scan_en held at 0), '
            f'with pins {" ".join(patterns)} from {scan_path} (scan_en free). */\n')
    with open(out_path, 'w') as out:
        out.write(note + merged)

    parse(note + merged)
    print(f'{out_path}: {len(taken)} pins from the scan model, {len(added)} templates added')
    unit = functional_library.attrs.get('time_unit', '').lstrip('1')
    print(f'other arcs, scan model against functional model: largest difference {worst[0]:.2f} {unit} at {worst[1]}')


if __name__ == '__main__':
    main(sys.argv)
