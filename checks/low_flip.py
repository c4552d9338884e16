#!/usr/bin/env python3

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(__file__), 'activity'))
import rtl  # noqa: E402
import saif  # noqa: E402

ROOT = rtl.ROOT
DESIGN_SCOPE = ('activity_tb', 'bench', 'dut')
CLOCK_GATE_MODEL = os.path.join(ROOT, 'checks', 'low_flip', 'clock_gate.v')
SHOW_ROW = re.compile(r'^\s+(\d+) (\\\S+)(?: \[(\d+)(?::(\d+))?\])?\s+\S+\s+\S+\s+([01xz]+)\s*$')
BIT = re.compile(r'^(.*)\[(\d+)\]$')


def run_states(design, flops, trace_dir, tests):
    """Per flop path, the value held through every run, or None once it has toggled or differed."""
    held = {flop.path: None for flop in flops}
    first = True
    verdicts = {}
    for test in tests:
        log_path = os.path.join(trace_dir, f'{test}.log')
        trace_path = os.path.join(trace_dir, f'{test}.saif')
        start, _ = saif.window(log_path)
        with open(log_path) as log:
            verdicts[test] = 'BENCH PASS' in log.read()
        duration, nets = saif.read(trace_path)
        window = duration - start[0]
        seen = {}
        for key, (high, _) in nets.items():
            if key[:len(DESIGN_SCOPE)] != DESIGN_SCOPE:
                continue
            path = design.declared(key[len(DESIGN_SCOPE):-1], key[-1])
            if path in held:
                seen[path] = 0 if high <= 0 else 1 if high >= window else None
        missing = [path for path in held if path not in seen]
        if missing:
            raise SystemExit(f'{trace_path}: {len(missing)} flops not traced, for example {missing[0]}')
        for path, value in seen.items():
            if first:
                held[path] = value
            elif held[path] is not None and held[path] != value:
                held[path] = None
        first = False
    return held, verdicts


def signature(design, module_name, cache):
    """The same for every instance of one module with one set of parameters.

    Yosys numbers its own cells and bits differently in each instance, so only the cell types, their
    parameters and the named wires with their widths are compared.
    """
    if module_name in cache:
        return cache[module_name]
    module = design.modules[module_name]
    cells = []
    for cell in module['cells'].values():
        kind = cell['type']
        if kind in design.modules and '$' in kind:
            kind = signature(design, kind, cache)
        cells.append(json.dumps([kind, cell.get('parameters', {})], sort_keys=True))
    wires = {name: [len(wire['bits']), wire.get('offset', 0)] for name, wire in module['netnames'].items()
             if not wire.get('hide_name')}
    text = json.dumps([sorted(cells), wires], sort_keys=True)
    cache[module_name] = module_name.split('$')[0] + ':' + hashlib.sha1(text.encode()).hexdigest()[:12]
    return cache[module_name]


def expression(module, name):
    """Yosys numbers the bits of a vector from zero, whatever its declared range."""
    match = BIT.match(name)
    if not match:
        return name
    wire = module['netnames'].get(match.group(1), {})
    return f'{match.group(1)}[{int(match.group(2)) - wire.get("offset", 0)}]'


def select_pattern(name):
    return 'w:' + re.sub(r'[\[\]]', '?', name)


def parse_shown(text, bits):
    """Values of the proved bits at the last step of a counterexample."""
    rows = {}
    last_step = None
    for line in text.splitlines():
        match = SHOW_ROW.match(line)
        if not match:
            continue
        step = int(match.group(1))
        if last_step is None or step > last_step:
            last_step = step
            rows = {}
        if step != last_step:
            continue
        name = match.group(2)[1:]
        high = match.group(3)
        low = match.group(4) if match.group(4) is not None else high
        values = match.group(5)
        if high is None:
            rows[name] = values[-1]
            continue
        high, low = int(high), int(low)
        for offset, index in enumerate(range(high, low - 1, -1)):
            rows[f'{name}[{index}]'] = values[offset]
    return last_step, {bit: rows.get(bit) for bit in bits}


def prove(job):
    """Run yosys sat on one module for a set of bits, repeating after each counterexample."""
    rtl_json, module_name, ports, bits, steps, limit, work = job
    results = {}
    remaining = dict(bits)
    names = {expr: name for name, (expr, _) in bits.items()}
    started = time.time()
    attempt = 0
    while remaining:
        left = limit - (time.time() - started)
        if left <= 5:
            for bit in remaining:
                results[bit] = ('undecided', f'time limit {limit} s')
            break
        attempt += 1
        arguments = []
        for bit, (expr, value) in sorted(remaining.items()):
            arguments += ['-prove', expr, str(value), '-show', expr]
        for port in ports:
            if port in ('scan_mode', 'scan_en'):
                arguments += ['-set', port, '0']
            elif port.endswith('rst_n'):
                arguments += ['-set-at', '1', port, '0']
        registers = sorted({BIT.sub(r'\1', bit) for bit in remaining})
        cone = ' '.join(select_pattern(name) for name in registers) + ' %u' * (len(registers) - 1) + ' %ci*'
        script = '\n'.join([
            f'read_json {rtl_json}',
            f'read_verilog -overwrite {CLOCK_GATE_MODEL}',
            'proc',
            f'hierarchy -top {module_name}',
            'flatten',
            'clk2fflogic',
            'opt_clean',
            f'sat -tempinduct -maxsteps {steps} -timeout {int(left)} -ignore-unknown-cells {" ".join(arguments)} {cone}',
            '',
        ])
        script_path = f'{work}.{attempt}.ys'
        log_path = f'{work}.{attempt}.log'
        with open(script_path, 'w') as file:
            file.write(script)
        try:
            result = subprocess.run(['yosys', '-q', '-l', log_path, '-s', script_path], cwd=ROOT,
                                    capture_output=True, text=True, timeout=left)
        except subprocess.TimeoutExpired:
            for bit in remaining:
                results[bit] = ('undecided', f'time limit {limit} s')
            break
        with open(log_path) as log:
            text = log.read()
        if 'Induction step proven: SUCCESS!' in text:
            lengths = re.findall(r'Trying induction with length (\d+)', text)
            for bit in remaining:
                results[bit] = ('proved constant', f'induction length {lengths[-1] if lengths else "?"}')
            break
        if 'model found for base case: FAIL!' in text:
            depth, shown = parse_shown(text, [expr for expr, _ in remaining.values()])
            flipped = [names[expr] for expr, value in shown.items()
                       if value is not None and value != str(remaining[names[expr]][1])]
            if not flipped:
                for bit in remaining:
                    results[bit] = ('undecided', 'counterexample not read back')
                break
            for bit in flipped:
                results[bit] = ('not constant', f'{depth} steps')
                del remaining[bit]
            continue
        if 'Reached maximum number of time steps' in text or 'TIMEOUT' in text:
            for bit in remaining:
                results[bit] = ('undecided', f'no counterexample in {steps} steps, not inductive')
            break
        reason = (result.stderr.strip().splitlines() or ['yosys gave no result'])[-1]
        for bit in remaining:
            results[bit] = ('error', reason[:120])
        break
    return module_name, results


MEANING = {
    'proved constant': 'constant in every reachable state, so it can be removed or tied',
    'not constant': 'reachable with the module inputs free, but the runs never drive it there',
    'undecided': 'neither reached nor proved within the limits',
    'error': 'the check did not run',
}


def compress(bits):
    """Bit names of one register written as index ranges."""
    groups = {}
    for bit in bits:
        match = BIT.match(bit)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(bit, [])
    parts = []
    for name, indices in sorted(groups.items()):
        if not indices:
            parts.append(name)
            continue
        indices.sort()
        ranges = []
        low = high = indices[0]
        for index in indices[1:]:
            if index == high + 1:
                high = index
                continue
            ranges.append((low, high))
            low = high = index
        ranges.append((low, high))
        text = ','.join(f'{b}:{a}' if a != b else f'{a}' for a, b in reversed(ranges))
        parts.append(f'{name}[{text}]')
    return ' '.join(parts)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', required=True, help='elaborated RTL, as JSON')
    parser.add_argument('--traces', required=True, help='folder of the runs, TEST.saif and TEST.log')
    parser.add_argument('--tests', nargs='+', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--only', help='module to check, by its RTL name')
    parser.add_argument('--steps', type=int, default=30)
    parser.add_argument('--limit', type=int, default=300, help='seconds for one register')
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, 'proofs')
    os.makedirs(work, exist_ok=True)
    design = rtl.Design(args.rtl)
    flops = design.flops()
    held, verdicts = run_states(design, flops, args.traces, args.tests)
    never = [flop for flop in flops if held[flop.path] is not None]
    if args.only:
        never = [flop for flop in never if flop.module.split('$')[0] == args.only]

    # one proof for each register of each distinct module
    cache = {}
    groups = {}
    for flop in never:
        key = (signature(design, flop.module, cache), BIT.sub(r'\1', flop.name))
        group = groups.setdefault(key, {'module': flop.module, 'bits': {}, 'flops': []})
        group['bits'][flop.name] = (expression(design.modules[flop.module], flop.name), held[flop.path])
        group['flops'].append(flop)
    jobs = []
    for number, (key, group) in enumerate(sorted(groups.items())):
        ports = list(design.modules[group['module']]['ports'])
        jobs.append((key, (args.rtl, group['module'], ports, group['bits'], args.steps, args.limit,
                           os.path.join(work, f'{number:03d}'))))
    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(prove, job): key for key, job in jobs}
        for future in concurrent.futures.as_completed(futures):
            key = futures[future]
            module_name, results = future.result()
            outcomes[key] = results
            states = sorted({state for state, _ in results.values()})
            print(f'{key[0].split(":")[0]:16s} {key[1]:28s} {len(results):4d} bits  {", ".join(states)}', flush=True)

    # report, one line for each flop bit
    rows = []
    for key, group in sorted(groups.items()):
        for flop in group['flops']:
            state, detail = outcomes[key][flop.name]
            rows.append((flop.path, flop.module.split('$')[0], held[flop.path], state, detail))
    counts = {}
    for row in rows:
        counts[row[3]] = counts.get(row[3], 0) + 1

    summary = []
    for key, group in sorted(groups.items()):
        by_state = {}
        for flop in group['flops']:
            state, detail = outcomes[key][flop.name]
            by_state.setdefault((state, detail, held[flop.path]), []).append(flop)
        for (state, detail, value), members in sorted(by_state.items()):
            instances = sorted({flop.instance or 'corr_top' for flop in members})
            summary.append((key[0].split(':')[0], compress({flop.name for flop in members}), len(members),
                            len(instances), value, state, detail))

    lines = [f'runs: {" ".join(args.tests)}']
    failed_runs = [test for test, passed in verdicts.items() if not passed]
    if failed_runs:
        lines.append(f'runs without BENCH PASS: {" ".join(failed_runs)}')
    lines.append(f'flop bits in the RTL: {len(flops)}, never toggling in every run: {len(never)}')
    lines.append(f'proof: yosys sat -tempinduct on the module that holds the flop, its children flattened,')
    lines.append(f'inputs free, resets asserted in step 1, scan_mode and scan_en at 0, clocks free (clk2fflogic),')
    lines.append(f'at most {args.steps} steps and {args.limit} s for each register')
    lines.append('')
    lines.append('result counts: ' + ', '.join(f'{state} {count}' for state, count in sorted(counts.items())))
    lines.append('')
    lines.append(f'{"module":16s} {"register bits":40s} {"bits":>5s} {"inst":>4s} {"value":>5s}  result')
    for module, bits, count, instances, value, state, detail in summary:
        lines.append(f'{module:16s} {bits:40s} {count:5d} {instances:4d} {value:5d}  {state} ({detail})')
    lines.append('')
    lines.append('meaning of the results')
    for state, text in MEANING.items():
        lines.append(f'  {state}: {text}')
    lines.append('')
    lines.append(f'{"flop":60s} {"module":16s} {"value":>5s}  result')
    for path, module, value, state, detail in rows:
        lines.append(f'{path:60s} {module:16s} {value:5d}  {state} ({detail})')

    with open(os.path.join(args.out, 'report.txt'), 'w') as report:
        report.write('\n'.join(lines) + '\n')
    for line in lines[:lines.index('meaning of the results') + len(MEANING) + 1]:
        print(line)
    if counts.get('error'):
        sys.exit('some proofs did not run, see the report')


if __name__ == '__main__':
    main()
