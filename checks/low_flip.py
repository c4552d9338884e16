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
RUNS = os.path.join(ROOT, 'checks', 'low_flip', 'runs.txt')
BIT = re.compile(r'^(.*)\[(\d+)\]$')
MAP_OUTPUT = re.compile(r'^output (\d+) (\d+) (\S+)$')
TOGGLE = re.compile(r'^toggle (\d+) ([0-9a-fA-F]+) (\d+)$')
SCAN_PORTS = ('scan_mode', 'scan_en')
DEPTH = re.compile(r'(frame|cycle) (\d+)')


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


def position(name):
    """Register and declared bit index of a flop bit."""
    match = BIT.match(name)
    if not match:
        return name, 0
    return match.group(1), int(match.group(2))


def select_pattern(name, prefix=''):
    return 'w:' + prefix + re.sub(r'[\[\]]', '?', name)


def is_clock(port):
    return port == 'clk' or port.endswith('clk')


def is_reset(port):
    return port.endswith('rst_n')


def boxes(design, module_name):
    """Black-box cell types below a module, such as the SRAM macro, whose outputs are left free."""
    found = set()
    pending = [module_name]
    while pending:
        module = design.modules[pending.pop()]
        for cell in module['cells'].values():
            kind = cell['type']
            if kind not in design.modules or kind == 'sg13g2_slgcp_1':
                continue
            if design.modules[kind].get('attributes', {}).get('blackbox'):
                found.add(kind)
            else:
                pending.append(kind)
    return sorted(found)


def yosys(commands, work, name):
    script = f'{work}/{name}.ys'
    log = f'{work}/{name}.log'
    with open(script, 'w') as file:
        file.write('\n'.join(commands) + '\n')
    result = subprocess.run(['yosys', '-q', '-l', log, '-s', script], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f'yosys failed on {script}: {(result.stderr.strip().splitlines() or ["?"])[-1]}')


def build_model(design, rtl_json, module_name, registers, work):
    """AIGER model of a module with one output for each register bit to check.

    Every clock is a free input (clk2fflogic), every reset is asserted in the first step, the scan
    inputs are held at 0, flops without a reset start anywhere and black boxes are free.
    """
    module = design.modules[module_name]
    ports = []
    connections = []
    for port, data in module['ports'].items():
        if data['direction'] != 'input':
            continue
        if port in SCAN_PORTS:
            connections.append(f'.{port}(1\'b0)')
            continue
        ports.append(f'input [{len(data["bits"]) - 1}:0] {port}')
        connections.append(f'.{port}({port} & ~first)' if is_reset(port) else f'.{port}({port})')
    wrapper = [
        f'module low_flip_model ({", ".join(ports)});',
        '  reg first = 1\'b1;',
        '  always @($global_clock)',
        '    first <= 1\'b0;',
        f'  \\{module_name} u_dut ({", ".join(connections)});',
        'endmodule',
    ]
    with open(f'{work}/model.v', 'w') as file:
        file.write('\n'.join(wrapper) + '\n')
    commands = [
        f'read_json {rtl_json}',
        f'read_verilog -overwrite {CLOCK_GATE_MODEL}',
        f'read_verilog -formal {work}/model.v',
        'hierarchy -top low_flip_model',
        'proc',
        'flatten',
    ]
    if boxes(design, module_name):
        commands.append('delete ' + ' '.join(f't:{kind}' for kind in boxes(design, module_name)))
    commands += [
        'expose ' + ' '.join(select_pattern(name, 'u_dut.') for name in registers),
        'clk2fflogic',
        'opt_clean',
        'setundef -undriven -anyseq',
        'opt -keepdc -fast',
        'techmap',
        'opt -fast',
        'dffunmap',
        'aigmap',
        'delete t:$scopeinfo',
        'opt_clean',
        f'write_aiger -zinit -map {work}/model.aim {work}/model.aig',
    ]
    yosys(commands, work, 'model')
    outputs = {}
    with open(f'{work}/model.aim') as file:
        for line in file:
            match = MAP_OUTPUT.match(line.strip())
            if match:
                outputs[(match.group(3)[len('u_dut.'):], int(match.group(2)))] = int(match.group(1))
    return f'{work}/model.aig', outputs


def invert_outputs(path, inverted):
    """Turn the chosen outputs of a binary AIGER file into their complements, in place."""
    with open(path, 'rb') as file:
        data = file.read()
    lines = data.split(b'\n')
    header = lines[0].split()
    latches = int(header[3])
    for index in inverted:
        line = 1 + latches + index
        lines[line] = str(int(lines[line]) ^ 1).encode()
    with open(path, 'wb') as file:
        file.write(b'\n'.join(lines))


def abc(command, limit):
    try:
        result = subprocess.run(['yosys-abc', '-c', command], capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return None
    return result.stdout + result.stderr


def prove(job):
    """IC3 (PDR) in ABC on the sequential cone of one output, within the time limit."""
    aig, output, limit, log_path = job
    started = time.time()
    text = abc(f'&r {aig}; &cone -O {output}; &ps; &put; pdr -T {limit}', limit + 60)
    if text is None:
        return 'undecided', f'pdr, time limit {limit} s'
    cone = re.search(r'ff\s*=\s*(\d+)', text)
    if not cone:
        # no flop is left in the cone once yosys has folded the register, so a SAT check decides it
        text = abc(f'&r {aig}; &cone -O {output}; &put; iprove', limit)
        if text is None:
            return 'undecided', f'sat, time limit {limit} s'
        with open(log_path, 'w') as log:
            log.write(text)
        if 'UNSATISFIABLE' in text:
            return 'proved constant', 'sat, no flop in the cone'
        if 'SATISFIABLE' in text:
            return 'not constant', 'sat, frame 0, no flop in the cone'
        return 'error', (text.strip().splitlines() or ['abc gave no result'])[-1][:120]
    with open(log_path, 'w') as log:
        log.write(text)
    seconds = time.time() - started
    flops = f'{cone.group(1)} flops'
    frame = re.search(r'was asserted in frame (\d+)', text)
    if frame:
        return 'not constant', f'pdr, frame {frame.group(1)}, {flops}, {seconds:.0f} s'
    if 'Property proved' in text:
        return 'proved constant', f'pdr, {flops}, {seconds:.0f} s'
    if 'Reached timeout' in text or 'UNDECIDED' in text:
        return 'undecided', f'pdr, time limit {limit} s, {flops}'
    return 'error', (text.strip().splitlines() or ['abc gave no result'])[-1][:120]


def read_runs(path):
    """Runs of a module from reset with its inputs held, by module name."""
    runs = {}
    with open(path) as file:
        for line in file:
            fields = line.split('#')[0].split()
            if not fields:
                continue
            module, name, cycles = fields[:3]
            settings = dict(field.split('=', 1) for field in fields[3:])
            runs.setdefault(module, []).append((name, int(cycles), settings))
    return runs


def build_bench(design, rtl_json, module_name, registers, targets, work):
    """Verilator bench of the flattened module that prints every target bit leaving its held value.

    targets maps (register, declared index) to the held value. The probes count from zero.
    """
    module = design.modules[module_name]
    commands = [
        f'read_json {rtl_json}',
        f'read_verilog -overwrite {CLOCK_GATE_MODEL}',
        f'hierarchy -top {module_name}',
        'proc',
        'flatten',
        'expose ' + ' '.join(select_pattern(name) for name in registers),
    ]
    commands += ['rename -top low_flip_dut', 'cd low_flip_dut']
    commands += [f'rename {name} probe_{number}' for number, name in enumerate(registers)]
    commands += ['cd ..', 'opt_clean', f'write_verilog -noattr {work}/dut.v']
    yosys(commands, work, 'bench')

    inputs = [(port, len(data['bits'])) for port, data in module['ports'].items() if data['direction'] == 'input']
    clocks = [port for port, _ in inputs if is_clock(port)]
    lines = ['module low_flip_run;', '']
    for port, width in inputs:
        lines.append(f'  logic [{width - 1}:0] {port} = \'0;')
        if not is_clock(port) and not is_reset(port):
            lines.append(f'  logic toggle_{port} = 1\'b0;')
    lines.append('  logic [255:0] plusarg_value;')
    lines.append('  longint unsigned cycle_count = 0;')
    lines.append('  longint unsigned cycle_limit = 0;')
    connections = [f'.{port}({port})' for port, _ in inputs]
    checks = []
    for number, name in enumerate(registers):
        width = len(module['netnames'][name]['bits'])
        offset = module['netnames'][name].get('offset', 0)
        held = sum(value << (index - offset) for (register, index), value in targets.items() if register == name)
        mask = sum(1 << (index - offset) for (register, index) in targets if register == name)
        lines.append(f'  wire [{width - 1}:0] probe_{number};')
        lines.append(f'  logic [{width - 1}:0] seen_{number} = \'0;')
        lines.append(f'  wire [{width - 1}:0] moved_{number} = (probe_{number} ^ {width}\'h{held:x}) & '
                     f'{width}\'h{mask:x} & ~seen_{number};')
        connections.append(f'.probe_{number}(probe_{number})')
        checks += [
            f'    if (moved_{number} != \'0) begin',
            f'      $display("toggle {number} %h %0d", moved_{number}, cycle_count);',
            f'      seen_{number} <= seen_{number} | moved_{number};',
            '    end',
        ]
    lines += ['', f'  low_flip_dut dut ({", ".join(connections)});', '']
    for port in clocks:
        lines.append(f'  always #5 {port} = ~{port};')
    lines += ['', '  initial begin', '    void\'($value$plusargs("cycles=%d", cycle_limit));']
    for port, width in inputs:
        if is_clock(port) or is_reset(port):
            continue
        lines.append(f'    if ($value$plusargs("{port}=%h", plusarg_value)) {port} = plusarg_value[{width - 1}:0];')
        lines.append(f'    toggle_{port} = $test$plusargs("toggle_{port}");')
    lines += ['  end', '', f'  always @(negedge {clocks[0]}) begin', '    cycle_count <= cycle_count + 1;']
    for port, _ in inputs:
        if is_reset(port):
            lines.append(f'    if (cycle_count == 3) {port} <= \'1;')
        elif not is_clock(port):
            lines.append(f'    if (toggle_{port}) {port} <= ~{port};')
    lines += checks
    lines += [
        '    if (cycle_count == cycle_limit) begin',
        '      $display("done %0d", cycle_count);',
        '      $finish;',
        '    end',
        '  end',
        '',
        'endmodule',
    ]
    with open(f'{work}/bench.sv', 'w') as file:
        file.write('\n'.join(lines) + '\n')
    result = subprocess.run(['verilator', '--binary', '--timing', '-j', '1', '-O3', '-Wno-fatal', '-Wno-lint',
                             '-Wno-style', '--top-module', 'low_flip_run', '-Mdir', 'obj', '-o', '../bench',
                             'dut.v', 'bench.sv'], cwd=work, capture_output=True, text=True)
    with open(f'{work}/verilator.log', 'w') as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f'verilator failed in {work}, see verilator.log')
    return f'{work}/bench'


def simulate(job):
    """One run of a bench, with the bits that left their held value and the cycle of the first change."""
    bench, registers, offsets, name, cycles, settings, limit, log_path = job
    arguments = [bench, f'+cycles={cycles}']
    for port, value in settings.items():
        arguments.append(f'+toggle_{port}' if value == 'toggle' else f'+{port}={value}')
    started = time.time()
    try:
        result = subprocess.run(arguments, capture_output=True, text=True, timeout=limit)
    except subprocess.TimeoutExpired:
        return name, None, f'time limit {limit} s'
    with open(log_path, 'w') as log:
        log.write(result.stdout + result.stderr)
    if f'done {cycles}' not in result.stdout:
        return name, None, 'the run did not finish'
    moved = {}
    for line in result.stdout.splitlines():
        match = TOGGLE.match(line.strip())
        if not match:
            continue
        mask = int(match.group(2), 16)
        index = offsets[int(match.group(1))]
        while mask:
            if mask & 1:
                moved[(registers[int(match.group(1))], index)] = int(match.group(3))
            mask >>= 1
            index += 1
    return name, moved, f'{time.time() - started:.0f} s'


MEANING = {
    'proved constant': 'constant in every reachable state of the module, so it can be removed, tied or gated',
    'not constant': 'reachable with the module inputs free, but the bench runs never drive it there',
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
    parser.add_argument('--runs', default=RUNS, help='runs with held inputs, by module')
    parser.add_argument('--limit', type=int, default=120, help='seconds for one proof')
    parser.add_argument('--run-limit', type=int, default=900, help='seconds for one held-input run')
    parser.add_argument('--jobs', type=int, default=4)
    args = parser.parse_args()

    started = time.time()
    rtl_json = os.path.abspath(args.rtl)
    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    design = rtl.Design(rtl_json)
    flops = design.flops()
    held, verdicts = run_states(design, flops, args.traces, args.tests)
    never = [flop for flop in flops if held[flop.path] is not None]
    if args.only:
        never = [flop for flop in never if flop.module.split('$')[0] == args.only]

    # one check for each bit of each distinct module
    cache = {}
    groups = {}
    for flop in never:
        key = (signature(design, flop.module, cache), BIT.sub(r'\1', flop.name))
        group = groups.setdefault(key, {'module': flop.module, 'bits': {}, 'flops': []})
        group['bits'][flop.name] = (position(flop.name), held[flop.path])
        group['flops'].append(flop)
    modules = {}
    for key, group in sorted(groups.items()):
        entry = modules.setdefault(key[0], {'module': group['module'], 'keys': []})
        entry['keys'].append(key)
    outcomes = {key: {} for key in groups}

    def open_bits(entry):
        return {(key, bit): place for key in entry['keys'] for bit, place in groups[key]['bits'].items()
                if bit not in outcomes[key]}

    # runs from reset with held inputs, long enough to pass the counters
    runs = read_runs(args.runs)
    failed = []
    jobs = []
    for number, (name, entry) in enumerate(sorted(modules.items())):
        module_runs = runs.get(name.split(':')[0], [])
        if not module_runs:
            continue
        work = os.path.join(args.out, 'runs', f'{number:02d}_{name.split(":")[0]}')
        os.makedirs(work, exist_ok=True)
        registers = sorted({BIT.sub(r'\1', bit) for _, bit in open_bits(entry)})
        targets = {place: value for (_, _), (place, value) in open_bits(entry).items()}
        try:
            bench = build_bench(design, rtl_json, entry['module'], registers, targets, work)
        except RuntimeError as error:
            failed.append(f'{name.split(":")[0]} bench: {error}')
            print(failed[-1], flush=True)
            continue
        for run, cycles, settings in module_runs:
            netnames = design.modules[entry['module']]['netnames']
            offsets = [netnames[register].get('offset', 0) for register in registers]
            log_path = f'{work}/{run}.log'
            jobs.append((name, (bench, registers, offsets, run, cycles, settings, args.run_limit, log_path)))

    # results in the order of the runs file, so a bit is credited to the first run that moves it
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [(name, job, pool.submit(simulate, job)) for name, job in jobs]
        for name, job, future in futures:
            run, moved, detail = future.result()
            cycles = job[4]
            if moved is None:
                failed.append(f'{name.split(":")[0]} run {run}: {detail}')
                print(failed[-1], flush=True)
                continue
            for (key, bit), (place, _) in open_bits(modules[name]).items():
                if place in moved:
                    outcomes[key][bit] = ('not constant', f'run {run}, cycle {moved[place]}')
            print(f'{name.split(":")[0]:16s} run {run:20s} {cycles:10d} cycles, {len(moved):4d} register bits '
                  f'left their value, {detail}', flush=True)

    # IC3 (PDR) on the cone of every bit that is left
    jobs = []
    for number, (name, entry) in enumerate(sorted(modules.items())):
        remaining = open_bits(entry)
        if not remaining:
            continue
        work = os.path.join(args.out, 'proofs', f'{number:02d}_{name.split(":")[0]}')
        os.makedirs(work, exist_ok=True)
        registers = sorted({BIT.sub(r'\1', bit) for _, bit in remaining})
        try:
            aig, outputs = build_model(design, rtl_json, entry['module'], registers, work)
        except RuntimeError as error:
            for key, bit in remaining:
                outcomes[key][bit] = ('error', str(error)[:120])
            continue
        invert_outputs(aig, [outputs[place] for place, value in remaining.values() if value == 1 and place in outputs])
        for (key, bit), (place, _) in sorted(remaining.items()):
            if place not in outputs:
                outcomes[key][bit] = ('error', 'bit not in the model')
                continue
            log_path = f'{work}/{outputs[place]:04d}.log'
            jobs.append(((key, bit), (aig, outputs[place], args.limit, log_path)))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(prove, job): target for target, job in jobs}
        for future in concurrent.futures.as_completed(futures):
            key, bit = futures[future]
            outcomes[key][bit] = future.result()
            state, detail = outcomes[key][bit]
            print(f'{key[0].split(":")[0]:16s} {bit:36s} {state} ({detail})', flush=True)
    elapsed = time.time() - started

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
            kind = re.sub(r', \d+ s$', '', detail)
            depth = DEPTH.search(kind)
            kind = DEPTH.sub(r'\1 #', kind)
            members = by_state.setdefault((state, kind, held[flop.path]), [])
            members.append((flop, int(depth.group(2)) if depth else 0))
        for (state, kind, value), members in sorted(by_state.items()):
            instances = sorted({flop.instance or 'corr_top' for flop, _ in members})
            low = min(depth for _, depth in members)
            high = max(depth for _, depth in members)
            kind = kind.replace('#', f'{low}' if low == high else f'{low} to {high}')
            summary.append((key[0].split(':')[0], compress({flop.name for flop, _ in members}), len(members),
                            len(instances), value, state, kind))

    lines = [f'runs: {" ".join(args.tests)}']
    failed_runs = [test for test, passed in verdicts.items() if not passed]
    if failed_runs:
        lines.append(f'runs without BENCH PASS: {" ".join(failed_runs)}')
    lines.append(f'flop bits in the RTL: {len(flops)}, never toggling in every run: {len(never)}')
    runs_file = os.path.relpath(args.runs, ROOT)
    lines.append(f'first, runs of the module from reset with the inputs held as listed in {runs_file},')
    lines.append(f'at most {args.run_limit} s for each run, a bit that leaves its value is not constant')
    lines.append('then IC3 (abc pdr) on the sequential cone of each remaining bit in the module that holds it,')
    lines.append('children flattened, inputs free, resets asserted in the first step, scan_mode and scan_en at 0,')
    lines.append(f'clocks free (clk2fflogic), at most {args.limit} s for each bit')
    lines.append(f'total time {elapsed:.0f} s with {args.jobs} jobs')
    for text in failed:
        lines.append(f'failed, so its bits went to IC3: {text}')
    lines.append('')
    lines.append('result counts: ' + ', '.join(f'{state} {count}' for state, count in sorted(counts.items())))
    lines.append('')
    lines.append(f'{"module":16s} {"register bits":40s} {"bits":>5s} {"inst":>4s} {"value":>5s}  result')
    for module, bits, count, instances, value, state, kind in summary:
        lines.append(f'{module:16s} {bits:40s} {count:5d} {instances:4d} {value:5d}  {state} ({kind})')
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
    if counts.get('error') or failed:
        sys.exit('some checks did not run, see the report')


if __name__ == '__main__':
    main()
