"""Nets of the release 1.2 top that the release 1.3 ECO taps, found by function.

usage: eco_nets.py NETLIST LIBERTY OUT.tsv

Each role is a function of named registers. Every net of the routed netlist
whose random-pattern response equals a role's function, or its complement,
is written as a candidate with its polarity and load count; the ECO stage
picks among them by place and load. A match here only proposes a net: the
equivalence check of the ECO netlist against the resynthesized RTL is what
proves the function. The script fails when a role has no candidate.
"""

import random
import sys

from netlist_sim import MASK, PATTERNS, Simulation

BANKS = 8


def main():
    netlist, liberty, out = sys.argv[1:4]
    sim = Simulation(netlist, liberty)
    pick = random.Random(7)

    # Register addresses come often enough to exercise the decode
    address = [sim.register('u_regs.access_addr[%d]' % bit) for bit in range(12)]
    choices = [0x000, 0x004, 0x008, 0x00C, 0x010, 0x014]
    sim.preset(address, [pick.choice(choices) if pick.random() < 0.75 else pick.getrandbits(12)
                         for _ in range(PATTERNS)])

    # Operands that carry across many bits, so that sums near the range's
    # edges come up: a quarter of the patterns hold each half's sum within
    # a few counts of +32,767 or -32,768
    for bank in range(BANKS):
        prefix = 'u_dp.u_bank%d.' % bank
        data = [sim.register(prefix + 's4_data[%d]' % bit) for bit in range(32)]
        sources = {name: [sim.register(prefix + '%s[%d]' % (name, bit)) for bit in range(32)]
                   for name in ('sum', 'hist1', 'hist2', 'ram_data')}
        select = [sim.register(prefix + 's4_select[%d]' % bit) for bit in range(4)]
        select_words = [1 << pick.randrange(4) if pick.random() < 0.8 else pick.getrandbits(4)
                        for _ in range(PATTERNS)]
        sim.preset(select, select_words)
        operand = {name: [] for name in sources}
        addend = []
        for position in range(PATTERNS):
            pair = [0, 0]
            words = {name: pick.getrandbits(32) for name in sources}
            value = pick.getrandbits(32)
            if pick.random() < 0.25:
                for half in range(2):
                    edge = pick.choice([0x7FFF, -0x8000])
                    a = pick.randrange(-0x8000, 0x8000)
                    b = edge - a + pick.randrange(-3, 4)
                    b = max(-0x8000, min(0x7FFF, b))
                    pair[half] = (a & 0xFFFF, b & 0xFFFF)
                forwarded = (pair[1][0] << 16) | pair[0][0]
                for name in sources:
                    words[name] = forwarded
                value = (pair[1][1] << 16) | pair[0][1]
            for name in sources:
                operand[name].append(words[name])
            addend.append(value)
        for name in sources:
            sim.preset(sources[name], operand[name])
        sim.preset(data, addend)

    for net in sim.all_nets():
        sim.value(net)
    index = {}
    for net in sim.all_nets():
        index.setdefault(sim.values[net], []).append((net, 1))
        index.setdefault(~sim.values[net] & MASK, []).append((net, 0))

    register = sim.register_value
    roles = {}

    # Register block
    addr = [register('u_regs.access_addr[%d]' % bit) for bit in range(12)]
    state = [register('u_regs.state[%d]' % bit) for bit in range(2)]
    write = register('u_regs.access_write')
    stale = register('u_regs.stale')

    def inverse(value):
        return ~value & MASK

    def hits(word):
        match = MASK
        for bit in range(12):
            match &= addr[bit] if (word >> bit) & 1 else inverse(addr[bit])
        return match

    # ACCESS is state 2 of START, IDLE, ACCESS, ACK
    access = state[1] & inverse(state[0])
    reading = access & inverse(write) & inverse(stale)
    writing = access & write & inverse(stale)
    roles['regs.access'] = access
    roles['regs.not_write_stale'] = inverse(write) & inverse(stale)
    roles['regs.hit_sticky'] = hits(0x014)
    roles['regs.id_read'] = reading & hits(0x000)
    roles['regs.sticky_write'] = writing & hits(0x014)
    roles['regs.wdata3'] = register('u_regs.access_wdata[3]')

    # Banks: the saturating add's select of each half is the overflow, or
    # the overflow or any operation but an update, and either serves the
    # clip flag, which also takes the update decode
    for bank in range(BANKS):
        prefix = 'u_dp.u_bank%d.' % bank
        select = [register(prefix + 's4_select[%d]' % bit) for bit in range(4)]
        sources = [[register(prefix + '%s[%d]' % (name, bit)) for bit in range(32)]
                   for name in ('sum', 'hist1', 'hist2', 'ram_data')]
        forward = [(select[0] & sources[0][bit]) | (select[1] & sources[1][bit])
                   | (select[2] & sources[2][bit]) | (select[3] & sources[3][bit]) for bit in range(32)]
        data = [register(prefix + 's4_data[%d]' % bit) for bit in range(32)]
        op = [register(prefix + 's4_op[%d]' % bit) for bit in range(2)]
        update = inverse(op[0] | op[1])
        roles['bank%d.valid' % bank] = register(prefix + 's4_valid')
        roles['bank%d.update' % bank] = update
        for half, low in (('i', 16), ('q', 0)):
            a = forward[low:low + 16]
            b = data[low:low + 16]
            carry = 0
            for bit in range(15):
                carry = (a[bit] & b[bit]) | (carry & (a[bit] ^ b[bit]))
            overflow = inverse(a[15] ^ b[15]) & (carry ^ a[15])
            roles['bank%d.clip_%s' % (bank, half)] = [overflow, overflow | inverse(update)]

    with open(out, 'w') as table:
        table.write('role\tnet\tpolarity\tloads\tdriver\n')
        for role, values in roles.items():
            found = []
            for value in values if isinstance(values, list) else [values]:
                found += index.get(value, [])
            if not found:
                sys.exit('eco_nets: FAIL: no net holds %s' % role)
            for net, polarity in found:
                driver = sim.instances[sim.driver[net][0]][0]
                table.write('%s\t%s\t%d\t%d\t%s\n' % (role, net, polarity, len(sim.loads.get(net, [])), driver))
    print('eco_nets: %d roles, candidates in %s' % (len(roles), out))


if __name__ == '__main__':
    main()
