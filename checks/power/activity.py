#!/usr/bin/env python3

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', 'activity'))
import rtl  # noqa: E402
import saif  # noqa: E402

DESIGN_SCOPE = ('activity_tb', 'bench', 'dut')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('saif')
    parser.add_argument('log')
    parser.add_argument('output')
    parser.add_argument('--rtl', required=True, help='elaborated RTL, as JSON')
    parser.add_argument('--run', required=True)
    args = parser.parse_args()

    start, end = saif.window(args.log)
    if end is None:
        sys.exit(f'{args.log}: the window never closed, so it holds no whole integration')
    duration, nets = saif.read(args.saif)
    design = rtl.Design(args.rtl)

    # the simulation stops at the window's end, so the file's duration is that end
    if abs(duration - end[0]) > 1e3:
        sys.exit(f'{args.saif}: duration {duration} ps does not match the window end {end[0]} ps')
    window_ps = end[0] - start[0]
    seconds = window_ps * 1e-12

    count = 0
    with open(args.output, 'w') as table:
        table.write(f'window {args.run} {start[1]} {end[1]} {window_ps / 1e3:.3f} {end[2]}\n')
        for key, (high, toggles) in sorted(nets.items()):
            if key[:len(DESIGN_SCOPE)] != DESIGN_SCOPE:
                continue
            name = design.declared(key[len(DESIGN_SCOPE):-1], key[-1])
            duty = min(1.0, high / window_ps)
            table.write(f'{name} {toggles / seconds:.6g} {duty:.6g}\n')
            count += 1
    print(f'{args.run}: cycles {start[1]} to {end[1]}, {end[2]}, {count} nets')


if __name__ == '__main__':
    main()
