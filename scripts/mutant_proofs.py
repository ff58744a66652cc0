#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.getcwd()
TIMEOUT = 1200


def absolute(path):
    return os.path.join(ROOT, path)


def mutate(check, folder, rename):
    with open(absolute(check['file'])) as handle:
        text = handle.read()
    for old, new in check['edits']:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{check['file']}: the text to change occurs {count} times: {old.strip()!r}")
        text = text.replace(old, new)
    header = f"module {check['module']} "
    if rename:
        if text.count(header) != 1:
            raise RuntimeError(f"{check['file']}: module {check['module']} not found once")
        text = text.replace(header, f"module {check['module']}_mutant ", 1)
    name = os.path.basename(check['file'])
    if rename:
        name = name.replace('.v', '_mutant.v')
    path = os.path.join(folder, name)
    with open(path, 'w') as handle:
        handle.write(text)
    return path


def run(command, folder, log):
    with open(os.path.join(folder, log), 'w') as handle:
        try:
            result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def sby_file(check, mutant, mode, depth, engines):
    sources = [absolute(check['file']), mutant] + [absolute(s) for s in check.get('sources', [])]
    sources.append(absolute(check['miter']))
    names = ' '.join(os.path.basename(s) for s in sources)
    lines = ['[options]', f'mode {mode}', f'depth {depth}', '', '[engines]'] + engines
    lines += ['', '[script]', f"read_slang {names} --top {check['top']}", f"prep -top {check['top']}",
              '', '[files]'] + sources
    return '\n'.join(lines) + '\n'


def sby_status(folder, job):
    try:
        with open(os.path.join(folder, job, 'status')) as handle:
            words = handle.read().split()
    except OSError:
        return 'ERROR'
    return words[0] if words else 'ERROR'


def trace_steps(path):
    """the miter's own signals at each step of a counterexample"""
    codes = {}
    step_code = None
    depth = 0
    values = {}
    steps = []
    stepped = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '$scope':
                depth += 1
            elif words[0] == '$upscope':
                depth -= 1
            elif words[0] == '$var' and words[4] == 'smt_step':
                step_code = words[3]
            elif words[0] == '$var' and depth == 1 and words[4] != 'clk':
                codes[words[3]] = words[4]
            elif words[0].startswith('#'):
                if stepped:
                    steps.append(dict(values))
                stepped = False
            elif words[0].startswith('b') and len(words) == 2:
                if words[1] == step_code:
                    stepped = True
                elif words[1] in codes:
                    values[codes[words[1]]] = words[0][1:]
            elif len(words) == 1 and words[0][0] in '01xz' and words[0][1:] in codes:
                values[codes[words[0][1:]]] = words[0][0]
    if stepped:
        steps.append(dict(values))
    rows = []
    for index, state in enumerate(steps):
        fields = []
        for name in sorted(state):
            bits = state[name]
            if set(bits) <= set('01'):
                fields.append(f'{name}={int(bits, 2):x}')
            else:
                fields.append(f'{name}={bits}')
        rows.append(f'    step {index}: ' + ' '.join(fields))
    return rows


def failed_assertions(folder, log):
    with open(os.path.join(folder, log)) as handle:
        return sorted(set(re.findall(r'failed assertion (\S+)', handle.read())))


def check_sby(check, folder):
    mutant = mutate(check, folder, rename=True)
    started = time.time()
    with open(os.path.join(folder, 'prove.sby'), 'w') as handle:
        handle.write(sby_file(check, mutant, 'prove', check['depth'], check['engines']))
    shutil.rmtree(os.path.join(folder, 'prove'), ignore_errors=True)
    code = run(['sby', '-f', 'prove.sby'], folder, 'prove.log')
    status = 'TIMEOUT' if code is None else sby_status(folder, 'prove')
    verdict = {'PASS': 'equivalent', 'FAIL': 'not equivalent'}.get(status, f'undecided ({status})')
    lines = []
    if status == 'FAIL':
        # a failed lemma is a fact about the copies' state, not a difference at an output
        failed = failed_assertions(folder, 'prove.log')
        outputs = [name for name in failed if '.output_' in name]
        if outputs:
            lines.append('  failed: ' + ', '.join(name.split('.')[-1] for name in outputs))
        else:
            verdict = 'undecided (a lemma fails: ' + ', '.join(failed) + ')'
        for engine in sorted(os.listdir(os.path.join(folder, 'prove'))):
            trace = os.path.join(folder, 'prove', engine, 'trace.vcd')
            if engine.startswith('engine_') and os.path.exists(trace):
                lines.append(f'  counterexample {os.path.relpath(trace, ROOT)}:')
                lines += trace_steps(trace)
                break
    if verdict == 'equivalent' and 'cover_depth' in check:
        with open(os.path.join(folder, 'cover.sby'), 'w') as handle:
            handle.write(sby_file(check, mutant, 'cover', check['cover_depth'], ['smtbmc yices']))
        shutil.rmtree(os.path.join(folder, 'cover'), ignore_errors=True)
        code = run(['sby', '-f', 'cover.sby'], folder, 'cover.log')
        cover = 'TIMEOUT' if code is None else sby_status(folder, 'cover')
        if cover != 'PASS':
            verdict = f'undecided (the compared cycles were not shown reachable: cover {cover})'
        else:
            lines.append(f"  compared cycles reached within {check['cover_depth']} cycles")
    seconds = time.time() - started
    engines = ', '.join(check['engines'])
    return verdict == check['expect'], f"{verdict} ({engines}, {seconds:.0f} s)", lines


EQUIV_SCRIPT = """read_slang {original} {mutant}
proc
memory -nomap
opt_clean
memory_map
opt_clean
equiv_make {module} {module}_mutant equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status
"""


def check_equiv(check, folder):
    mutant = mutate(check, folder, rename=True)
    started = time.time()
    with open(os.path.join(folder, 'equiv.ys'), 'w') as handle:
        handle.write(EQUIV_SCRIPT.format(original=absolute(check['file']), mutant=mutant,
                                         module=check['module']))
    code = run(['yosys', '-q', '-l', 'equiv.log', 'equiv.ys'], folder, 'equiv.out')
    seconds = time.time() - started
    if code is None:
        return False, f'undecided (time-out after {seconds:.0f} s)', []
    with open(os.path.join(folder, 'equiv.log')) as handle:
        log = handle.read()
    total = re.search(r'Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven', log)
    if code != 0 or not total:
        return False, f'error (yosys status {code}, no equiv_status summary)', []
    unproven = sorted(set(re.findall(r'Unproven \$equiv \S+ \\(\S+)_gold \\\S+_gate', log)))
    if int(total.group(3)) == 0:
        unproven = []
    verdict = (f'{total.group(2)} of {total.group(1)} signals proven equal from one start state, '
               f"unproven: {', '.join(unproven) or 'none'} ({seconds:.0f} s)")
    return unproven == check['expect'], verdict, []


def simulate(check, folder, design, tag):
    sources = [design] + [absolute(s) for s in check.get('sources', [])] + [absolute(check['bench'])]
    image = os.path.join(folder, f'{tag}.vvp')
    if run(['iverilog', '-g2005', '-o', image, '-s', check['top']] + sources, folder, f'{tag}_compile.log') != 0:
        return 'error'
    run(['vvp', '-n', image], folder, f'{tag}.log')
    with open(os.path.join(folder, f'{tag}.log')) as handle:
        verdicts = [line for line in handle if line.startswith('unit ')]
    if not verdicts:
        return 'error'
    return 'passes' if ': PASS' in verdicts[-1] else 'fails'


def check_unit(check, folder):
    mutant = mutate(check, folder, rename=False)
    started = time.time()
    original = simulate(check, folder, absolute(check['file']), 'original')
    changed = simulate(check, folder, mutant, 'mutant')
    verdict = f"original {original}, mutant {changed} ({time.time() - started:.0f} s)"
    ok = original == 'passes' and changed == 'fails'
    return ok, verdict, []


def one(check, work):
    folder = os.path.join(work, check['name'])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    try:
        ok, verdict, lines = {'sby': check_sby, 'equiv': check_equiv, 'unit': check_unit}[check['check']](check, folder)
    except (OSError, RuntimeError, KeyError) as error:
        ok, verdict, lines = False, f'error ({error})', []
    expected = check['expect'] if isinstance(check['expect'], str) else 'unproven: ' + ', '.join(check['expect'])
    state = 'as expected' if ok else f'expected {expected}'
    return ok, [f"{check['name']}: {verdict}, {state}", f"  mutant {check['mutant']}"] + lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--list', default='checks', choices=('checks', 'bad'))
    parser.add_argument('--only', nargs='*')
    parser.add_argument('--work', default='build/testwork/proofs')
    options = parser.parse_args()

    with open(absolute('tests/proofs/mutants.json')) as handle:
        checks = json.load(handle)[options.list]
    if options.only:
        checks = [c for c in checks if c['name'] in options.only]
    if not checks:
        print('mutant proofs: FAIL, no check selected')
        return 1
    for tool in ('sby', 'yosys', 'yosys-abc', 'yices-smt2', 'iverilog', 'vvp'):
        if shutil.which(tool) is None:
            print(f'mutant proofs: FAIL, {tool} is not installed')
            return 1

    work = absolute(options.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        results = list(pool.map(lambda c: one(c, work), checks))
    for ok, lines in results:
        print('\n'.join(lines))
    good = sum(ok for ok, _ in results)
    seconds = time.time() - started
    if good == len(results):
        print(f'mutant proofs: PASS, {good} of {len(results)} checks as expected in {seconds:.0f} s')
        return 0
    print(f'mutant proofs: FAIL, {len(results) - good} of {len(results)} checks not as expected in {seconds:.0f} s')
    return 1


if __name__ == '__main__':
    sys.exit(main())
