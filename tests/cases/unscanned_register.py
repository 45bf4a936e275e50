"""Copy a routed netlist with the scan flop that drives NET made a plain flop.

usage: unscanned_register.py NETLIST NET OUT

The register whose Q pin is on NET becomes the kit's flop of the same
drive without scan pins, its data kept. A check that every clocked flop is
on a chain must fail on the copy.
"""

import re
import sys


def main():
    netlist, net, out = sys.argv[1:4]
    text = open(netlist).read()
    escaped = re.escape('\\' + net + ' ') if not re.match(r'^\w+$', net) else re.escape(net)
    pattern = re.compile(r'(\n\s*sg13g2_sdf\w*\s+\S+\s*\((?:(?!\);).)*?\.Q\(' + escaped + r'\s*\)(?:(?!\);).)*?\);)', re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit('unscanned_register: FAIL: %d scan flops drive %s' % (len(found), net))
    cell = found[0]
    changed = re.sub(r'sg13g2_sdf(\w*)', r'sg13g2_df\1', cell, count=1)
    changed, count = re.subn(r'\s*\.(SCD|SCE)\([^()]*\),?', '', changed)
    if count != 2:
        sys.exit('unscanned_register: FAIL: the register of %s has %d scan pins' % (net, count))
    changed = re.sub(r',(\s*\);)$', r'\1', changed)
    open(out, 'w').write(text.replace(cell, changed))
    print('unscanned_register: %s no longer on a chain' % net)


if __name__ == '__main__':
    main()
