"""Copy a routed netlist with the register that drives NET tied out of reset.

usage: unreset_register.py NETLIST NET OUT

The register whose Q pin is on NET gets RESET_B tied high, so it powers up
unknown and keeps that until its clock and data make it known. A check of
registers known after reset must fail on the copy.
"""

import re
import sys


def main():
    netlist, net, out = sys.argv[1:4]
    text = open(netlist).read()
    escaped = re.escape('\\' + net + ' ') if not re.match(r'^\w+$', net) else re.escape(net)
    pattern = re.compile(r'(\n\s*sg13g2_\w*df\w*\s+\S+\s*\((?:(?!\);).)*?\.Q\(' + escaped + r'\s*\)(?:(?!\);).)*?\);)', re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit('unreset_register: FAIL: %d registers drive %s' % (len(found), net))
    cell = found[0]
    changed, count = re.subn(r'\.RESET_B\([^()]*\)', ".RESET_B(1'b1)", cell)
    if count != 1:
        sys.exit('unreset_register: FAIL: the register of %s has no reset pin' % net)
    open(out, 'w').write(text.replace(cell, changed))
    print('unreset_register: %s no longer reset' % net)


if __name__ == '__main__':
    main()
