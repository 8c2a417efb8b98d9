"""Sum of a cell power table from clock_power.tcl (or a sign-off run's
power/instances.tsv): the clock network by part, and all cells.

The clock network is every cell of the trunk and taps (clk_*), of the tree
builder (clkbuf_*), every delay cell of the ECO (*_delay_*) and every clock
gate; on sign-off's tables of the release 1.0 and 1.1 layouts this is the
set of cells that sign-off's power step counts as clock cells.

    python3 runs/power/clock_power.py TABLE
"""
import collections
import sys


def part(name, cell):
    if '_delay_' in name:
        return 'delay cells'
    if name.startswith(('clk_tap', 'clk_pad')):
        return 'taps and stages'
    if name.startswith(('clk_branch', 'clk_center', 'clk_root', 'clk_trunk')):
        return 'trunk'
    if name.startswith('clkbuf_leaf'):
        return 'leaf buffers'
    if 'dlclkp_' in cell:
        return 'clock gates'
    if name.startswith('clkbuf_'):
        return 'tree buffers'
    return None


def main(path):
    total = 0.0
    parts = collections.defaultdict(lambda: [0, 0.0])
    with open(path) as table:
        header = table.readline().split('\t')
        if header[:2] != ['instance', 'cell']:
            sys.exit(f'{path}: not a cell power table')
        for line in table:
            fields = line.rstrip('\n').split('\t')
            if len(fields) < 5:
                sys.exit(f'{path}: short line: {line!r}')
            power = sum(float(value) for value in fields[2:5])
            total += power
            name = part(fields[0], fields[1])
            if name:
                parts[name][0] += 1
                parts[name][1] += power
    clock = sum(value for _, value in parts.values())
    print(f'clock network {clock * 1e3:.2f} mW, all cells {total * 1e3:.2f} mW')
    for name, (count, value) in sorted(parts.items()):
        print(f'  {name:16s} {count:5d} cells {value * 1e3:6.2f} mW')


if __name__ == '__main__':
    main(sys.argv[1])
