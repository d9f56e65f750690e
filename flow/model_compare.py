#!/usr/bin/env python3
import argparse
import bisect
import re
import sys

KINDER_LIMIT = 0.010          # ns
PESSIMISM_SHARE = 0.05        # of the arc clock's period


# LIBERTY
# A small reader for the Liberty that the hand-off writes: groups, simple and complex attributes, comments and
# continued lines. Anything else stops it.
TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def tokens(text):
    text = text.replace('\\\n', ' ')
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == '':
                return
            line = text.count('\n', 0, position) + 1
            raise ValueError(f'line {line}: cannot read {text[position:position + 40]!r}')
        position = match.end()
        if match.group(1):
            continue
        value = match.group(2) or match.group(3) or match.group(4)
        if value is not None:
            yield value


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(stream):
            raise ValueError('the file ends inside a group')
        value = stream[position]
        if expected is not None and value != expected:
            raise ValueError(f'expected {expected!r}, found {value!r} (token {position})')
        position += 1
        return value

    def arguments():
        values = []
        take('(')
        while stream[position] != ')':
            value = take()
            if value != ',':
                values.append(value.strip('"'))
        take(')')
        return values

    def body(group):
        while True:
            word = take()
            if word == '}':
                return group
            if stream[position] == ':':
                take(':')
                value = take()
                if stream[position] == ';':
                    take(';')
                group.attributes[word] = value.strip('"')
            elif stream[position] == '(':
                values = arguments()
                if stream[position] == '{':
                    take('{')
                    group.groups.append(body(Group(word, values[0] if values else '')))
                else:
                    if stream[position] == ';':
                        take(';')
                    group.attributes.setdefault(word, []).append(values)
            else:
                raise ValueError(f'unexpected {word!r} before {stream[position]!r}')

    try:
        kind = take()
        name = arguments()
        take('{')
        library = body(Group(kind, name[0] if name else ''))
    except IndexError:
        raise ValueError('the file ends inside a group') from None
    if position != len(stream):
        raise ValueError(f'{len(stream) - position} tokens after the library group')
    return library


def numbers(entry):
    text = entry if isinstance(entry, str) else ','.join(entry)
    return [float(value) for value in text.replace(' ', ',').split(',') if value]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.name)
        self.variables = []
        self.indices = []
        for axis in (1, 2):
            index = group.attributes.get(f'index_{axis}')
            if index is None and template is not None:
                index = template.attributes.get(f'index_{axis}')
            variable = template.attributes.get(f'variable_{axis}') if template is not None else None
            if index is not None:
                if variable is None:
                    raise ValueError(f'table {group.kind} has index_{axis} and no variable')
                self.variables.append(variable)
                self.indices.append(numbers(index[0]))
        rows = [numbers(row) for row in group.attributes['values'][0]]
        if len(self.indices) == 2:
            if len(rows) != len(self.indices[0]) or any(len(row) != len(self.indices[1]) for row in rows):
                raise ValueError(f'table {group.kind} does not match its indices')
            self.values = rows
        else:
            flat = [value for row in rows for value in row]
            expected = len(self.indices[0]) if self.indices else 1
            if len(flat) != expected:
                raise ValueError(f'table {group.kind} does not match its index')
            self.values = flat

    def lookup(self, **point):
        missing = [variable for variable in self.variables if variable not in point]
        if missing:
            raise ValueError(f'no value for {", ".join(missing)}')
        if not self.indices:
            return self.values[0]
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, point[self.variables[0]])
        column = [interpolate(self.indices[1], row, point[self.variables[1]]) for row in self.values]
        return interpolate(self.indices[0], column, point[self.variables[0]])


# Linear between the two nearest points, and along the end segment outside the table, as timers do.
def interpolate(index, values, x):
    if len(index) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(index, x), 1), len(index) - 1)
    x0, x1 = index[upper - 1], index[upper]
    y0, y1 = values[upper - 1], values[upper]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


def read_model(path):
    with open(path) as handle:
        library = parse(handle.read())
    templates = {group.name: group for group in library.children('lu_table_template')}
    cells = library.children('cell')
    if len(cells) != 1:
        raise ValueError(f'{path} holds {len(cells)} cells, expected one')
    pins = {}
    members = cells[0].children('pin') + [pin for bus in cells[0].children('bus') for pin in bus.children('pin')]
    for pin in members:
        arcs = []
        for timing in pin.children('timing'):
            tables = {group.kind: Table(group, templates) for group in timing.groups}
            related = timing.attributes.get('related_pin', '')
            arcs.append((related, timing.attributes.get('timing_type', 'combinational'), tables))
        pins[pin.name] = {
            'direction': pin.attributes.get('direction'),
            'capacitance': float(pin.attributes.get('capacitance', 0.0)),
            'arcs': arcs,
        }
    return pins


# BLOCK TABLE
def read_block(path):
    clocks = {}
    rows = []
    complete = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] in ('session', 'slew', 'ports done'):
                continue
            if fields[0] == 'end':
                complete = True
            elif fields[0] == 'clock' and len(fields) == 8:
                name, port = fields[1], fields[2]
                clocks[name] = {'port': port, 'period': float(fields[3]), 'early': float(fields[4]),
                                'late': float(fields[5]), 'slew_max': float(fields[6]), 'slew_min': float(fields[7])}
            elif fields[0] in ('input', 'output') and len(fields) == 6 and fields[5] == 'none':
                rows.append({'side': fields[0], 'port': fields[1], 'check': fields[2], 'clock': fields[3],
                             'transition': fields[4], 'value': None})
            elif fields[0] == 'input' and len(fields) == 10:
                rows.append({'side': 'input', 'port': fields[1], 'check': fields[2], 'clock': fields[3],
                             'transition': fields[4], 'value': float(fields[5]), 'uncertainty': float(fields[6]),
                             'slew': float(fields[7]), 'type': fields[8], 'through': fields[9]})
            elif fields[0] == 'output' and len(fields) == 8:
                rows.append({'side': 'output', 'port': fields[1], 'check': fields[2], 'clock': fields[3],
                             'transition': fields[4], 'value': float(fields[5]), 'load': float(fields[6]),
                             'through': fields[7]})
            else:
                raise ValueError(f'{path} line {number}: cannot read {line.strip()!r}')
    if not complete:
        raise ValueError(f'{path} has no end line: the session stopped')
    return clocks, rows


# MODEL FIGURES
CHECK_TYPES = {'setup': 'setup_rising', 'hold': 'hold_rising'}


def model_figure(model, row, clocks):
    pin = model.get(row['port'])
    if pin is None:
        return None, 'pin missing from the model'
    clock = clocks[row['clock']]
    if row['side'] == 'input':
        wanted = CHECK_TYPES[row['check']]
        key = 'rise_constraint' if row['transition'] == 'rise' else 'fall_constraint'
        slew = clock['slew_max'] if row['check'] == 'setup' else clock['slew_min']
        values = [tables[key].lookup(related_pin_transition=slew, constrained_pin_transition=row.get('slew', 0.0))
                  for related, kind, tables in pin['arcs']
                  if related == clock['port'] and kind == wanted and key in tables]
        if not values:
            return None, f'no {wanted} arc to {clock["port"]}'
        return max(values), ''
    key = 'cell_rise' if row['transition'] == 'rise' else 'cell_fall'
    slew = clock['slew_max'] if row['check'] == 'max' else clock['slew_min']
    load = row.get('load', 0.0) + pin['capacitance']
    values = [tables[key].lookup(input_net_transition=slew, total_output_net_capacitance=load)
              for related, kind, tables in pin['arcs']
              if related == clock['port'] and kind == 'rising_edge' and key in tables]
    if not values:
        return None, f'no rising_edge arc from {clock["port"]}'
    return (max(values) if row['check'] == 'max' else min(values)), ''


# The model is kinder where it lets input data arrive later (setup) or change sooner (hold), or promises output
# data sooner (late clock to output) or held longer (early clock to output) than the block does.
def kindness(row, model_value, block_value):
    if row['side'] == 'input':
        return block_value - model_value
    if row['check'] == 'max':
        return block_value - model_value
    return model_value - block_value


def compare(corner, model_path, block_path, report):
    model = read_model(model_path)
    clocks, rows = read_block(block_path)
    faults = []
    pessimistic = []
    untimed = []
    compared = []
    seen = set()
    bounds = []
    for row in rows:
        label = f'{row["port"]} {row["check"]} {row["clock"]} {row["transition"]}'
        seen.add((row['port'], clocks[row['clock']]['port'], row['side'], row['check']))
        model_value, reason = model_figure(model, row, clocks)
        if row['value'] is None:
            if model_value is not None:
                untimed.append((label, model_value))
            continue

        # A path delay that ignores the clock latency bounds the wires behind the pin and is no check at the
        # port, so the model must carry no arc for it.
        if row.get('type') == 'path_delay':
            if model_value is not None:
                faults.append(f'{label}: the block bounds it by a path delay from the pin ({row["value"]:.3f} ns '
                              f'to {row["through"]}), the model has a {row["check"]} arc of {model_value:.3f} ns')
            else:
                bounds.append((label, row))
            continue
        if model_value is None:
            faults.append(f'{label}: the block times it ({row["value"]:.3f} ns), the model has {reason}')
            continue

        # The chip adds its own clock uncertainty to the model's checks, so it is taken out of the block's.
        block_value = row['value'] - row.get('uncertainty', 0.0)
        kinder = kindness(row, model_value, block_value)
        compared.append((label, row, model_value, block_value, kinder))
        period = clocks[row['clock']]['period']
        if kinder > KINDER_LIMIT:
            faults.append(f'{label}: model {model_value:.3f} ns, block {block_value:.3f} ns, '
                          f'{kinder * 1000:.0f} ps kinder')
        elif -kinder > PESSIMISM_SHARE * period:
            pessimistic.append((label, model_value, block_value, -kinder))

    # Every arc of the model has a row of the block.
    clock_ports = {clock['port'] for clock in clocks.values()}
    for name, pin in model.items():
        for related, kind, tables in pin['arcs']:
            if related not in clock_ports:
                continue
            if kind in ('setup_rising', 'hold_rising'):
                key = (name, related, 'input', 'setup' if kind == 'setup_rising' else 'hold')
            elif kind == 'rising_edge':
                key = (name, related, 'output', 'max')
            elif kind in ('min_pulse_width', 'minimum_period'):
                continue
            else:
                faults.append(f'{name}: {kind} arc to {related} of the model is of a kind that is not compared')
                continue
            if key not in seen:
                faults.append(f'{name}: {kind} arc to {related} of the model has no row in the block table')

    worst = sorted(compared, key=lambda item: -item[4])
    lines = [f'{corner}: {model_path} against {block_path}']
    for name, clock in sorted(clocks.items()):
        lines.append(f'  clock {name} at pin {clock["port"]}: the edge reaches the pin {clock["early"]:.4f} ns early '
                     f'and {clock["late"]:.4f} ns late after the driving cell, slew {clock["slew_max"]:.4f} ns')
    lines.append(f'  {len(compared)} arcs compared, {len(faults)} faults, {len(pessimistic)} more pessimistic than '
                 f'{PESSIMISM_SHARE:.0%} of the period, {len(untimed)} timed by the model and not by the block, '
                 f'{len(bounds)} path delays bounded inside the block')
    lines.append('  arc | model (ns) | block (ns) | model kinder by (ps)')
    for label, row, model_value, block_value, kinder in worst[:8]:
        lines.append(f'  {label} | {model_value:.3f} | {block_value:.3f} | {kinder * 1000:+.0f}')
    lines.append('  most pessimistic:')
    for label, row, model_value, block_value, kinder in worst[-4:][::-1]:
        lines.append(f'  {label} | {model_value:.3f} | {block_value:.3f} | {kinder * 1000:+.0f}')
    for label, model_value in untimed:
        lines.append(f'  not timed by the block, timed by the model: {label} ({model_value:.3f} ns)')
    for label, row in bounds:
        lines.append(f'  path delay from the pin, no arc in the model: {label} ({row["value"]:.3f} ns to '
                     f'{row["through"]})')
    for label, model_value, block_value, margin in pessimistic:
        lines.append(f'  pessimistic: {label}, model {model_value:.3f} ns, block {block_value:.3f} ns, '
                     f'{margin * 1000:.0f} ps')
    for fault in faults:
        lines.append(f'  FAIL {fault}')
    report.extend(lines)
    table = [(corner, label, model_value, block_value, kinder)
             for label, row, model_value, block_value, kinder in compared]
    return len(faults), table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--corner', action='append', required=True, help='NAME=MODEL.lib:BLOCK.tsv')
    parser.add_argument('--report', required=True)
    parser.add_argument('--table', required=True)
    options = parser.parse_args()

    report = []
    rows = []
    failed = []
    for entry in options.corner:
        corner, paths = entry.split('=', 1)
        model_path, block_path = paths.split(':', 1)
        try:
            faults, table = compare(corner, model_path, block_path, report)
        except (OSError, ValueError, KeyError) as error:
            report.append(f'{corner}: FAIL, not compared: {error}')
            failed.append(corner)
            continue
        rows.extend(table)
        if faults:
            failed.append(corner)
    verdict = (f'MODEL COMPARE FAIL: {", ".join(failed)}' if failed else
               f'MODEL COMPARE PASS: {len(rows)} arcs in {len(options.corner)} corners, none kinder than the block '
               f'by more than {KINDER_LIMIT * 1000:.0f} ps')
    report.append(verdict)
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
    with open(options.table, 'w') as handle:
        handle.write('corner\tarc\tmodel_ns\tblock_ns\tmodel_kinder_ps\n')
        for corner, label, model_value, block_value, kinder in rows:
            handle.write(f'{corner}\t{label}\t{model_value:.4f}\t{block_value:.4f}\t{kinder * 1000:.1f}\n')
    print('\n'.join(report))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
