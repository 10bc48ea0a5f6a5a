#!/usr/bin/env python3
"""Cut the worst setup and hold paths of one clock group out of a sign-off timing directory.

    python3 scripts/worst_paths.py build/signoff/ramus_sfc/timing/func/slow_1p08V_125C \
        --group clk --header "text" --out runs/ramus_sfc_worst_paths.txt

The lines of the clock tree's own buffers and delay cells are left out of the listing. A report
without a path of the group, or a path without a slack line, stops the script with an error.
"""
import argparse
import re
import sys

TREE_CELL = re.compile(r'(clkbuf_|delaybuf_|tree_pad_|clkload|aclk_balance_|eco_gate_)\S*/[XY] ')


def worst(path, group):
    text = open(path).read()
    best = None
    for part in re.split(r'\n(?=Startpoint:)', text):
        if not part.startswith('Startpoint') or 'Path Group: %s\n' % group not in part:
            continue
        match = re.search(r'(-?[\d.]+)\s+slack', part)
        if not match:
            sys.exit('no slack line in a path of %s' % path)
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, part)
    if best is None:
        sys.exit('no path of group %s in %s' % (group, path))
    return best


def trim(part):
    return '\n'.join(line for line in part.splitlines() if not TREE_CELL.search(line)).rstrip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('directory')
    parser.add_argument('--group', default='clk')
    parser.add_argument('--header', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    setup = worst(args.directory + '/setup.rpt', args.group)
    hold = worst(args.directory + '/hold.rpt', args.group)
    header = args.header.rstrip() + '\nWritten by scripts/worst_paths.py.\n\n'
    with open(args.out, 'w') as out:
        out.write(header + trim(setup[1]) + '\n\n\n' + trim(hold[1]) + '\n')
    print('setup %.4f hold %.4f -> %s' % (setup[0], hold[0], args.out))


if __name__ == '__main__':
    main()
