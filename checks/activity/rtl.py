import glob
import json
import os
import re
import subprocess

ROOT = os.path.normpath(os.path.join(os.path.dirname(__file__), '..', '..'))
SRAM_MASTER = 'RM_IHPSG13_2P_256x32_c2_bm_bist'
FLOP_TYPES = ('$aldff', '$adff', '$dff', '$dffe', '$adffe', '$aldffe', '$sdff', '$sdffe')
BIT = re.compile(r'^(.*)\[(\d+)\]$')


def rtl_files(directory='rtl'):
    files = sorted(glob.glob(os.path.join(ROOT, directory, '*.sv')))
    package = os.path.join(ROOT, directory, 'corr_pkg.sv')
    return [package] + [name for name in files if name != package]


def liberty_files():
    cells = os.path.join(os.environ['FLOW_HOME'], 'platforms', 'ihp-sg13g2', 'lib', 'sg13g2_stdcell_typ_1p20V_25C.lib')
    sram = os.path.join(os.environ['PDK_ROOT'], 'ihp-sg13g2', 'libs.ref', 'sg13g2_sram', 'lib',
                        f'{SRAM_MASTER}_typ_1p20V_25C.lib')
    return [cells, sram]


def read_commands(top, files=None):
    """Yosys commands that read the RTL with cells and macros as black boxes."""
    commands = [f'read_liberty -lib {lib}' for lib in liberty_files()]
    sources = ' '.join(files or rtl_files())
    commands.append(f'read_slang --keep-hierarchy --top {top} --ignore-assertions -D SYNTHESIS {sources}')
    commands.append(f'hierarchy -top {top}')
    commands.append('proc')
    return commands


def elaborate(json_path, top='corr_top', files=None, log_path=None):
    commands = read_commands(top, files) + [f'write_json {json_path}']
    result = subprocess.run(['yosys', '-q', '-p', '; '.join(commands)], cwd=ROOT,
                            capture_output=True, text=True)
    if log_path:
        with open(log_path, 'w') as log:
            log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        raise RuntimeError(f'yosys could not elaborate {top}:\n{result.stderr[-2000:]}')


class Flop:
    def __init__(self, instance, module, name, reset, source):
        self.instance = instance
        self.module = module
        self.name = name
        self.reset = reset
        self.source = source

    @property
    def path(self):
        return f'{self.instance}.{self.name}' if self.instance else self.name


class Design:
    def __init__(self, json_path, top='corr_top'):
        with open(json_path) as source:
            self.modules = json.load(source)['modules']
        self.top = top
        self.instances = {}
        for name in self.modules:
            if name == top:
                self.instances[''] = name
            elif '$' in name and name.split('$', 1)[1].startswith(top + '.'):
                self.instances[name.split('$', 1)[1][len(top) + 1:]] = name

    def locate(self, scope):
        """Split a scope below the top into the instance that holds it and the generate scopes inside it."""
        for cut in range(len(scope), 0, -1):
            instance = '.'.join(scope[:cut])
            if instance in self.instances:
                return instance, list(scope[cut:])
        return '', list(scope)

    def declared(self, scope, net):
        """Dotted path of a SAIF net, with its bit index as declared.

        Verilator's SAIF writer numbers the bits of a vector from zero whatever its declared range,
        so current_header[31:2] appears as bits 0 to 29.
        """
        instance, inner = self.locate(scope)
        module = self.modules.get(self.instances.get(instance, ''), {})
        match = BIT.match(net)
        if match:
            local = '.'.join(inner + [match.group(1)])
            wire = module.get('netnames', {}).get(local)
            if wire and wire.get('offset', 0):
                net = f'{match.group(1)}[{int(match.group(2)) + wire["offset"]}]'
        return '.'.join(list(scope) + [net])

    def flops(self):
        """Every flop bit of the design, named as the RTL names its register."""
        found = []
        for instance, module_name in sorted(self.instances.items()):
            module = self.modules[module_name]
            names = {}
            for name, wire in module['netnames'].items():
                if wire.get('hide_name'):
                    continue
                for index, bit in enumerate(wire['bits']):
                    if isinstance(bit, int):
                        names.setdefault(bit, []).append((name, index + wire.get('offset', 0), len(wire['bits'])))
            for cell_name, cell in sorted(module['cells'].items()):
                if cell['type'] not in FLOP_TYPES:
                    continue
                register = cell_name[len('$driver$'):] if cell_name.startswith('$driver$') else None
                reset_bits = cell['connections'].get('AD') or cell['connections'].get('ARST_VALUE')
                source = cell.get('attributes', {}).get('src', '')
                for position, bit in enumerate(cell['connections']['Q']):
                    candidates = names.get(bit, [])
                    chosen = None
                    for name, index, width in candidates:
                        if name == register:
                            chosen = (name, index, width)
                    if chosen is None and candidates:
                        chosen = sorted(candidates, key=lambda item: (item[0].count('.'), item[0]))[0]
                    if chosen is None:
                        continue
                    name, index, width = chosen
                    bit_name = f'{name}[{index}]' if width > 1 or index else name
                    reset = None
                    if reset_bits and cell['type'] in ('$aldff', '$aldffe'):
                        value = reset_bits[position]
                        reset = int(value) if value in ('0', '1') else None
                    elif cell['type'] in ('$adff', '$adffe'):
                        value = cell['parameters']['ARST_VALUE'][::-1][position]
                        reset = int(value) if value in '01' else None
                    found.append(Flop(instance, module_name, bit_name, reset, source))
        return found


if __name__ == '__main__':
    import argparse

    parser = argparse.ArgumentParser()
    parser.add_argument('output')
    parser.add_argument('--rtl-dir', default='rtl')
    args = parser.parse_args()
    elaborate(args.output, files=rtl_files(args.rtl_dir), log_path=args.output + '.log')
