import re

NET = re.compile(r'^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T\w (\d+)\))* \(TC (\d+)\)\)\s*$')
INSTANCE = re.compile(r'^\s*\(INSTANCE (\S+)\s*$')
DURATION = re.compile(r'^\(DURATION (\d+)\)')
TIMESCALE = re.compile(r'^\(TIMESCALE (\d+)(\w+)\)')

SCALE_PS = {'fs': 1e-3, 'ps': 1.0, 'ns': 1e3, 'us': 1e6}


def unescape(name):
    return name.replace('\\', '')


def read(path):
    """Return the duration in ps and a dict from (scope..., net) to (time high in ps, toggle count).

    Verilator counts T1 and TC from $dumpvars on, but T0 and DURATION from time zero.
    """
    nets = {}
    scope = []
    in_net = False
    timescale = None
    duration = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text or text.startswith('//'):
                continue
            match = TIMESCALE.match(text)
            if match:
                timescale = int(match.group(1)) * SCALE_PS[match.group(2)]
                continue
            match = DURATION.match(text)
            if match:
                duration = int(match.group(1))
                continue
            match = INSTANCE.match(line)
            if match:
                scope.append(unescape(match.group(1)))
                continue
            if text == '(NET':
                in_net = True
                continue
            if text == ')':
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
                continue
            if in_net:
                match = NET.match(line)
                if not match:
                    raise ValueError(f'{path}:{number}: net not understood: {text}')
                high = int(match.group(3))
                toggles = int(match.group(5))
                nets[tuple(scope) + (unescape(match.group(1)),)] = (high, toggles)
                continue
            if text.startswith('(SAIF') or text.startswith('(DIRECTION') or text.startswith('(PROGRAM') \
                    or text.startswith('(DIVIDER') or text.startswith('(DESIGN') or text.startswith('(DATE') \
                    or text.startswith('(VENDOR') or text.startswith('(VERSION'):
                continue
            raise ValueError(f'{path}:{number}: line not understood: {text}')
    if timescale is None or duration is None:
        raise ValueError(f'{path}: no TIMESCALE or DURATION')
    if scope or in_net:
        raise ValueError(f'{path}: file ends inside a scope')
    scaled = {key: (high * timescale, toggles) for key, (high, toggles) in nets.items()}
    return duration * timescale, scaled


WINDOW = re.compile(r'^ACTIVITY (START|END) ([\d.]+) ns cycle (\d+)(.*)$')


def window(log_path):
    """Start and end of the traced window from the bench log, in ps and cycles."""
    found = {}
    with open(log_path) as log:
        for line in log:
            if line.startswith('ACTIVITY FAIL'):
                raise ValueError(f'{log_path}: {line.strip()}')
            match = WINDOW.match(line)
            if match:
                found[match.group(1)] = (float(match.group(2)) * 1e3, int(match.group(3)), match.group(4).strip())
    if 'START' not in found:
        raise ValueError(f'{log_path}: the trace never started')
    return found.get('START'), found.get('END')
