"""Clocked flip-flops of a routed netlist that no scan chain holds, against a list.

usage: offchain_flops.py NETLIST [LIST]

A flip-flop without scan pins whose clock pin is on a net that a tie does not
drive is off the chains. Each must stand in LIST (instance, tab, reason), and
each listed instance must be such a flip-flop; the script fails otherwise.
Without LIST, no flip-flop may be off the chains.
"""

import sys

from netlist_sim import read_netlist


def main():
    netlist = sys.argv[1]
    listing = sys.argv[2:3]
    listed = {}
    for line in open(listing[0]) if listing else []:
        if not line.strip() or line.startswith('#'):
            continue
        name, reason = line.rstrip('\n').split('\t', 1)
        listed[name] = reason
    instances, _, _ = read_netlist(netlist)
    drivers = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if pin in ('L_HI', 'L_LO', 'X', 'Y', 'Q', 'Q_N'):
                drivers[net] = cell
    flops = 0
    off = []
    for cell, name, pins in instances:
        if not cell.startswith(('sg13g2_df', 'sg13g2_sdf')):
            continue
        flops += 1
        if 'SCD' in pins:
            continue
        clock = pins.get('CLK', '')
        if not clock or drivers.get(clock, '').startswith('sg13g2_tie'):
            continue
        off.append(name)
    failures = []
    for name in off:
        if name not in listed:
            failures.append('%s is clocked and on no scan chain%s' % (name, ', and not listed' if listing else ''))
    for name in listed:
        if name not in off:
            failures.append('%s is listed but is no clocked flip-flop off the chains' % name)
    for name in sorted(off):
        if name in listed:
            print('off-chain: %s: %s' % (name, listed[name]))
    print('FIGURE offchain_flops %d' % len(off))
    print('FIGURE flops %d' % flops)
    if failures:
        for failure in failures:
            print('offchain: FAIL: %s' % failure)
        sys.exit(1)
    print('offchain: PASS')


if __name__ == '__main__':
    main()
