#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import json
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

TOP = 'longan_tile'
VERDICTS = {0: 'equivalent', 1: 'differs', 2: 'no answer'}
BROKEN_ENABLE = 'rtl/tile_window.sv:59: u_window.g_own[8].u_gate_out.en stuck at 0'
GARBLED_CHANGE = 'rtl/tile_window.sv:59: u_window.g_own[8].u_gate_out.en bent sideways'
CONTROL_WIDTH = 9                                  # widest input shown in a trace summary, the phase enables


class MutantError(Exception):
    pass


@dataclass
class Mutant:
    number: str
    change: str
    file: str = ''
    line: int = 0
    path: list = field(default_factory=list)   # instance path below the tile, without the pin
    target: str = ''                           # enable, term or operand
    kind: str = ''                             # stuck at 0, stuck at 1 or inverted
    term: str = ''
    operand: str = ''
    context: str = ''

    @property
    def place(self):
        return '.'.join(self.path) + '.en'


# PARSING

KIND = r'(stuck at [01]|inverted)'
LOGIC_OF = r', in the logic of (?P<pin>\S+\.en)$'
FORMS = [
    ('enable', re.compile(r'^(?P<pin>\S+\.en) ' + KIND + '$')),
    ('term', re.compile(r"^'(?P<term>[^']+)' " + KIND + r"(?: in '(?P<context>[^']+)')?" + LOGIC_OF)),
    ('operand', re.compile(r"^(?P<operand>[\w.\[\]]+) " + KIND + r" in '(?P<term>[^']+)'" + LOGIC_OF)),
]


def parse_change(number, change):
    mutant = Mutant(number, change)
    head = re.match(r'^(?P<file>rtl/\w+\.sv):(?P<line>\d+): (?P<rest>.*)$', change)
    if not head:
        raise MutantError(f'mutant {number}: no file and line in "{change}"')
    mutant.file = head['file']
    mutant.line = int(head['line'])
    rest = head['rest']

    for target, form in FORMS:
        found = form.match(rest)
        if found:
            break
    else:
        raise MutantError(f'mutant {number}: change not understood: "{rest}"')

    mutant.target = target
    mutant.kind = found.group(2)
    mutant.path = found['pin'][:-len('.en')].split('.')
    if target != 'enable':
        mutant.term = found['term']
    if target == 'term' and found['context']:
        mutant.context = found['context']
    if target == 'operand':
        mutant.operand = found['operand'].split('.')[-1]
        if not re.search(r'\b' + re.escape(mutant.operand) + r'\b', mutant.term):
            raise MutantError(f'mutant {number}: operand {mutant.operand} is not in \'{mutant.term}\'')
    return mutant


def read_survivors(mutants_csv, draw):
    survivors = []
    with open(mutants_csv, newline='') as handle:
        rows = list(csv.DictReader(handle))
    if not rows or not {'number', 'draw', 'verdict', 'change'} <= set(rows[0]):
        raise MutantError(f'{mutants_csv}: no rows with number, draw, verdict and change')
    for row in rows:
        if row['verdict'] == 'survived' and draw in (row['draw'], 'any'):
            survivors.append(parse_change(row['number'], row['change']))
    return survivors


# RTL

def module_of(text, file):
    found = re.search(r'^\s*module\s+(\w+)', text, re.M)
    if not found:
        raise MutantError(f'{file}: no module')
    return found[1]


def generate_variable(text, block, file):
    found = re.search(r'for\s*\(\s*genvar\s+(\w+)\s*=[^)]*\)\s*begin\s*:\s*' + re.escape(block) + r'\b', text)
    if not found:
        raise MutantError(f'{file}: no generate loop named {block}')
    return found[1]


def enable_expression(line_text):
    start = line_text.find('.en')
    open_at = line_text.find('(', start) if start >= 0 else -1
    if open_at < 0 or line_text[start + 3:open_at].strip():
        raise MutantError(f'no .en connection on the line: {line_text.strip()}')
    depth = 0
    for position in range(open_at, len(line_text)):
        depth += {'(': 1, ')': -1}.get(line_text[position], 0)
        if depth == 0:
            return open_at, position
    raise MutantError(f'unbalanced .en connection: {line_text.strip()}')


def squeeze(text):
    return re.sub(r'\s+', '', text)


def replace_once(text, old, new, what):
    pattern = re.escape(old) if old[0] in '~(' else r'\b' + re.escape(old)
    pattern += r'\b' if old[-1] not in ')]' else ''
    hits = list(re.finditer(pattern, text))
    if len(hits) != 1:
        raise MutantError(f"{what}: '{old}' occurs {len(hits)} times in '{text}'")
    return text[:hits[0].start()] + new + text[hits[0].end():]


def changed_value(kind, value):
    if kind == 'inverted':
        return f'(~({value}))'
    return "1'b" + kind[-1]


def mutate_line(mutant, text):
    lines = text.split('\n')
    if not 1 <= mutant.line <= len(lines):
        raise MutantError(f'mutant {mutant.number}: {mutant.file} has no line {mutant.line}')
    line_text = lines[mutant.line - 1]
    open_at, close_at = enable_expression(line_text)
    expression = line_text[open_at + 1:close_at].strip()

    # The gate named in the change must own this line
    gate = mutant.path[-1]
    above = '\n'.join(lines[:mutant.line - 1])
    instances = re.findall(r'^\s*lgn_clock_gate\s+(\w+)\s*\(', above, re.M)
    if not instances or instances[-1] != gate:
        raise MutantError(f'mutant {mutant.number}: line {mutant.line} of {mutant.file} is not in {gate}')

    if mutant.target == 'enable':
        changed = changed_value(mutant.kind, expression)
    elif mutant.target == 'term':
        if mutant.context and squeeze(mutant.context) != squeeze(expression):
            raise MutantError(f"mutant {mutant.number}: '{mutant.context}' is not the enable '{expression}'")
        changed = replace_once(expression, mutant.term, changed_value(mutant.kind, mutant.term), mutant.number)
    else:
        term = replace_once(mutant.term, mutant.operand, changed_value(mutant.kind, mutant.operand), mutant.number)
        changed = replace_once(expression, mutant.term, f'({term})', mutant.number)

    # Only the named generate index takes the change
    conditions = []
    for step in mutant.path:
        indexed = re.fullmatch(r'(\w+)\[(\d+)\]', step)
        if indexed:
            variable = generate_variable(text, indexed[1], mutant.file)
            conditions.append(f'({variable} == {indexed[2]})')
        elif '[' in step or not re.fullmatch(r'\w+', step):
            raise MutantError(f'mutant {mutant.number}: instance step {step} not understood')
    if conditions:
        changed = f"({' && '.join(conditions)}) ? ({changed}) : ({expression})"

    lines[mutant.line - 1] = line_text[:open_at + 1] + changed + line_text[close_at:]
    return '\n'.join(lines), expression, changed


def proof_levels(mutant, rtl_dir):
    module = module_of((rtl_dir / Path(mutant.file).name).read_text(), mutant.file)
    if module == TOP:
        return [TOP]
    top_text = (rtl_dir / f'{TOP}.sv').read_text()
    if not re.search(r'^\s*' + re.escape(module) + r'\s+' + re.escape(mutant.path[0]) + r'\s*\(', top_text, re.M):
        raise MutantError(f'mutant {mutant.number}: {TOP} has no {module} named {mutant.path[0]}')
    return [module, TOP]


def write_mutated_rtl(mutant, rtl_dir, folder):
    copy = folder / 'rtl'
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(rtl_dir, copy)
    source = copy / Path(mutant.file).name
    text, before, after = mutate_line(mutant, source.read_text())
    source.write_text(text)
    (folder / 'change.txt').write_text(f'{mutant.change}\nline {mutant.line} before: {before}\nline {mutant.line} after:  {after}\n')
    return copy


def rtl_files(rtl_dir):
    files = sorted(rtl_dir.glob('*.sv'))
    package = rtl_dir / 'lgn_pkg.sv'
    if package not in files:
        raise MutantError(f'{rtl_dir}: no lgn_pkg.sv')
    return [package] + [name for name in files if name != package]


# PROOF

def run(command, log, cwd=None, timeout=None):
    with open(log, 'w') as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def quoted(items):
    return '[' + ', '.join(f"'{item}'" for item in items) + ']'


def prove(module, golden_rtl, mutated_rtl, folder, settings):
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / 'in'
    inputs.mkdir(parents=True)
    libraries = [argument for library in settings.libs for argument in ('--lib', library)]

    # Golden from the unchanged RTL
    command = ['gatesyn', 'ref', '--top', module, *libraries, '-o', str(inputs / 'ref.v'), *map(str, rtl_files(golden_rtl))]
    if run(command, folder / 'ref.log') != 0:
        raise MutantError(f'golden of {module} not written, see {folder / "ref.log"}')

    # Candidate synthesized from the changed RTL
    # Power-up values are kept as they are, so that a register that the
    # change leaves out of the reset flush still starts unknown.
    command = ['gatesyn', '--top', module, *libraries, '--threads', str(settings.threads),
               '--same-polarity', '--reset', 'rst_n', '--registers', 'keep', '--keep-power-up',
               '--stages', str(inputs / 'stages'), '-o', str(inputs / 'net.v'), *map(str, rtl_files(mutated_rtl))]
    if run(command, folder / 'synth.log') != 0:
        raise MutantError(f'changed {module} not synthesized, see {folder / "synth.log"}')

    job = [
        'input_paths:',
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{module}'",
        f"verilog_design2_top: '{module}'",
        f'liberty_files: {quoted(settings.libs)}',
        'mode: reset',
        'reset: {rst_n: 0}',
        f'reset_cycles: {settings.reset_cycles}',
        'unset_registers: fixed',
        'golden_x: free',
        'coarse_cells: true',
        "clock: ['clk']",
        "hints: ['in/stages']",
        "trace_vcd: 'trace.vcd'",
        "report_json: 'report.json'",
        f'threads: {settings.threads}',
        f'budget_wall_s: {settings.wall}',
    ]
    if settings.hold_scan_en:
        job.append('constants: {scan_en: 0}')
    (folder / 'job.yaml').write_text('\n'.join(job) + '\n')

    start = time.monotonic()
    try:
        code = run(['eqcheck', '--config', 'job.yaml'], folder / 'prove.log', cwd=folder, timeout=settings.wall + 300)
    except subprocess.TimeoutExpired:
        raise MutantError(f'the checker ran past its wall limit in {folder}')
    seconds = time.monotonic() - start
    if code not in VERDICTS:
        raise MutantError(f'the checker ended with exit {code} in {folder}, see prove.log')

    result = {'level': module, 'verdict': VERDICTS[code], 'seconds': round(seconds), 'folder': str(folder),
              'outputs': '', 'why': ''}
    report = folder / 'report.json'
    if report.exists():
        data = json.loads(report.read_text())
        result['why'] = data.get('why', '')
        differences = data.get('comparison', {}).get('differences', [])
        result['outputs'] = ' '.join(sorted({entry['golden'] for entry in differences}))
    if code == 1:
        trace = folder / 'trace.vcd'
        if not trace.exists() or not result['outputs']:
            raise MutantError(f'a difference without a trace or an output in {folder}')
        (folder / 'trace.txt').write_text(summarize_trace(trace, inputs / 'ref.v', result['outputs'].split()))
    return result


# TRACE

def read_vcd(path):
    names = {}
    scope = []
    values = {}
    times = []
    now = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                scope.append(words[2])
            elif words[0] == '$upscope':
                scope.pop()
            elif words[0] == '$var':
                names.setdefault(words[3], []).append((scope[0], words[4]))
            elif words[0].startswith('#'):
                now = int(words[0][1:])
                times.append(now)
            elif now is not None and words[0][0] in '01xz' and len(words) == 1:
                for design, name in names.get(words[0][1:], []):
                    values.setdefault((design, name), []).append((now, words[0][0]))
            elif now is not None and words[0][0] == 'b' and len(words) == 2:
                for design, name in names.get(words[1], []):
                    values.setdefault((design, name), []).append((now, words[0][1:]))
    return times, values


def value_at(changes, when):
    current = 'x'
    for moment, value in changes:
        if moment > when:
            break
        current = value
    return current


def ports(reference):
    text = reference.read_text()
    found = {}
    for direction, width, name in re.findall(r'^\s*(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*\\?([\w$]+)\s*;', text, re.M):
        found[name] = (direction, int(width[1:].split(':')[0]) + 1 if width else 1)
    if not found:
        raise MutantError(f'{reference}: no ports')
    return found


def bus(values, design, name, width, when):
    if width == 1:
        changes = values.get((design, name)) or values.get((design, f'{name}[0]'), [])
        return value_at(changes, when)
    bits = [value_at(values.get((design, f'{name}[{bit}]'), []), when) for bit in reversed(range(width))]
    if 'x' in bits or 'z' in bits:
        return ''.join(bits)
    return f'{int("".join(bits), 2):x}'


def summarize_trace(trace, reference, differing):
    times, values = read_vcd(trace)
    port_list = ports(reference)
    controls = [name for name, (direction, width) in port_list.items()
                if direction == 'input' and width <= CONTROL_WIDTH and name != 'clk']
    header = ['time', 'clk'] + controls + [f'{name} golden/candidate' for name in differing]
    rows = [header]
    for when in times:
        row = [str(when), bus(values, 'golden', 'clk', 1, when)]
        row += [bus(values, 'golden', name, port_list[name][1], when) for name in controls]
        for name in differing:
            pair = [value_at(values.get((design, name), []), when) for design in ('golden', 'candidate')]
            row.append('/'.join(pair) + (' *' if pair[0] != pair[1] else ''))
        rows.append(row)
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    lines = ['  '.join(cell.rjust(width) for cell, width in zip(row, widths)) for row in rows]
    return f'outputs that differ: {" ".join(differing)}\n' + '\n'.join(lines) + '\n'


# DRIVER

def decide(mutant, settings):
    folder = settings.out / f'{mutant.number}{settings.suffix}'
    folder.mkdir(parents=True, exist_ok=True)
    levels = proof_levels(mutant, settings.rtl)
    mutated = write_mutated_rtl(mutant, settings.rtl, folder)
    results = []
    for module in levels:
        result = prove(module, settings.rtl, mutated, folder / module, settings)
        results.append(result)
        print(f'mutant {mutant.number}: {module} {result["verdict"]} in {result["seconds"]} s {result["outputs"]}', flush=True)
        if result['verdict'] != 'differs':
            break
    return mutant, results


def write_tables(out, decided, suffix):
    with open(out / f'survivors{suffix}.csv', 'w', newline='') as handle:
        table = csv.writer(handle)
        table.writerow(['number', 'place', 'change', 'level', 'verdict', 'wall_s', 'outputs'])
        for mutant, results in decided:
            last = results[-1]
            change = f'{mutant.target} {mutant.kind}' + (f" ({mutant.term})" if mutant.term else '')
            table.writerow([mutant.number, f'{mutant.file}:{mutant.line} {mutant.place}', change,
                            last['level'], last['verdict'], sum(result['seconds'] for result in results), last['outputs']])
    with open(out / f'proofs{suffix}.csv', 'w', newline='') as handle:
        table = csv.writer(handle)
        table.writerow(['number', 'level', 'verdict', 'wall_s', 'outputs', 'why'])
        for mutant, results in decided:
            for result in results:
                table.writerow([mutant.number, result['level'], result['verdict'], result['seconds'],
                                result['outputs'], result['why']])


def selftest(settings):
    try:
        parse_change('garbled', GARBLED_CHANGE)
    except MutantError as error:
        print(f'selftest: garbled change refused: {error}')
    else:
        raise MutantError('selftest: a garbled change was taken')

    mutant = parse_change('selftest', BROKEN_ENABLE)
    folder = settings.out / 'selftest'
    folder.mkdir(parents=True, exist_ok=True)
    mutated = write_mutated_rtl(mutant, settings.rtl, folder)
    module = proof_levels(mutant, settings.rtl)[0]
    result = prove(module, settings.rtl, mutated, folder / module, settings)
    print(f'selftest: {BROKEN_ENABLE}: {result["verdict"]} in {result["seconds"]} s at {result["outputs"]}')
    if result['verdict'] != 'differs' or not result['outputs']:
        raise MutantError('selftest: the shut enable was not found to differ at a named output')
    print((folder / module / 'trace.txt').read_text())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('mutants', nargs='?', default='build/signoff/longan_tile/mutants/mutants.csv')
    parser.add_argument('--out', default='build/mutant_proofs')
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--libs', default=os.environ.get('SLOW_LIBS', ''))
    parser.add_argument('--draw', default='control')
    parser.add_argument('--only', default='', help='numbers, comma separated')
    parser.add_argument('--threads', type=int, default=4)
    parser.add_argument('--jobs', type=int, default=1)
    parser.add_argument('--wall', type=int, default=1200)
    parser.add_argument('--reset-cycles', type=int, default=8)
    parser.add_argument('--selftest', action='store_true')
    parser.add_argument('--hold-scan-en', action='store_true', help='functional mode alone, scan_en held low')
    settings = parser.parse_args()

    settings.libs = settings.libs.split()
    settings.suffix = '_scan_en_low' if settings.hold_scan_en else ''
    if not settings.libs:
        raise MutantError('no libraries given')
    for tool in ('gatesyn', 'eqcheck'):
        if not shutil.which(tool):
            raise MutantError(f'{tool} not found')

    # The checker refuses paths through a symbolic link
    settings.out = Path(os.path.realpath(settings.out))
    settings.rtl = Path(os.path.realpath(settings.rtl))
    for kept in ('tile', 'top', 'signoff'):
        if settings.out == Path(os.path.realpath(Path('build') / kept)):
            raise MutantError(f'{settings.out} belongs to another step')
    settings.out.mkdir(parents=True, exist_ok=True)

    if settings.selftest:
        selftest(settings)
        return

    survivors = read_survivors(settings.mutants, settings.draw)
    if settings.only:
        wanted = settings.only.split(',')
        survivors = [mutant for mutant in survivors if mutant.number in wanted]
    if not survivors:
        raise MutantError(f'{settings.mutants}: no survivors to prove')

    # Every change is parsed and applied before the first proof starts
    for mutant in survivors:
        mutate_line(mutant, (settings.rtl / Path(mutant.file).name).read_text())
        proof_levels(mutant, settings.rtl)

    with concurrent.futures.ThreadPoolExecutor(max_workers=settings.jobs) as pool:
        decided = list(pool.map(lambda mutant: decide(mutant, settings), survivors))
    write_tables(settings.out, decided, settings.suffix)
    print(f'survivors: {settings.out / ("survivors" + settings.suffix + ".csv")}')

    # A survivor that no proof decided leaves the step open
    open_numbers = [mutant.number for mutant, results in decided if results[-1]['verdict'] == 'no answer']
    if open_numbers:
        print(f'prove_mutants: no answer for {", ".join(open_numbers)}', file=sys.stderr)
        sys.exit(2)


if __name__ == '__main__':
    try:
        main()
    except (MutantError, OSError) as error:
        print(f'prove_mutants: {error}', file=sys.stderr)
        sys.exit(3)
