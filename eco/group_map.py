#!/usr/bin/env python3
"""Group counter change: map its gates onto release 1.4's spare cells

Usage: eco/group_map.py DUMP OUT.tcl
DUMP is written by eco/group_dump.tcl from release 1.4's final database.
Writes the cell table that eco/group_eco.tcl wires in.
"""
import collections
import math
import random
import sys

# Flip-flops of the change and the spare cells each may take
FLOPS = {
    **{f'Q{bit}': ('spare_03_sdfrbpq_1_', 'spare_07_sdfrbpq_1_') for bit in range(8)},
    **{f'Q{bit}': ('spare_02_sdfrbpq_1_',) for bit in range(8, 16)},
    'SEEN': ('spare_45_sdfrbpq_1_0', 'spare_49_sdfrbpq_1_0'),
    'CLR': ('spare_45_sdfrbpq_1_0', 'spare_49_sdfrbpq_1_0'),
    'STROBE': ('spare_00_sdfrbpq_1_',),
}
FLOP_D = {**{f'Q{bit}': f'd{bit}' for bit in range(16)}, 'SEEN': 'seen_dd', 'CLR': 'pulse_dd', 'STROBE': 'whb'}

# Existing pins that move to a new net
CUTS = {
    'werr_d': ['u_regs.write_error_held$_DFF_P_/D'],
    'rerr_d': ['u_regs.read_error_held$_DFF_P_/D'],
    'r0x': ['u_regs.s_axil_rdata[0]$_DFF_P_/D'],
    **{f'r{bit}': [f'u_regs.s_axil_rdata[{bit}]$_DFF_P_/D'] for bit in range(1, 16)},
    'en': ['spare_03_slgcp_1_0/GATE', 'spare_07_slgcp_1_0/GATE'],
    'enh': ['spare_02_slgcp_1_0/GATE'],
}

# Clusters within 700 um of the register file and status registers
# The read data merges stay by the register file: its read paths have about 2 ns to spare
NEAR = ('00', '01', '02', '45')
# The decodes stay by the port buffers and u_regs: a decode gate in cluster
# 03 left two of its inputs with antenna violations and no spare diode
# within 200 um
DECODE = ('00', '01', '02', '45', '49')
DECODES = ('wa', 'wb', 'wc_n', 'wd_n', 'we_n', 'wf_n', 'wg', 'wh', 'whb', 'werr_d',
           'ra', 'rp', 'rq', 'rb_n', 'rt_n', 'rv', 'hb', 'h0', 'rerr_d', 'r0x')
CLUSTERS = ('00', '01', '02', '45', '49', '46', '03', '40', '07', '41', '43', '47', '04', '44', '34', '35', '37')

TIE = 'T'
IMPLEMENTATIONS = {
    'NAND2': [('nand2_1', {'A': 0, 'B': 1}), ('nand3_1', {'A': 0, 'B': 1, 'C': 1}),
              ('o21ai_1', {'A1': 0, 'A2': TIE, 'B1': 1})],
    'NOR2': [('nor2_1', {'A': 0, 'B': 1}), ('nor3_1', {'A': 0, 'B': 1, 'C': TIE}),
             ('a21oi_1', {'A1': 1, 'A2': 1, 'B1': 0})],
    'NAND3': [('nand3_1', {'A': 0, 'B': 1, 'C': 2})],
    'NOR3': [('nor3_1', {'A': 0, 'B': 1, 'C': 2})],
    'INV': [('inv_1', {'A': 0}), ('nand2_1', {'A': 0, 'B': 0}), ('nor2_1', {'A': 0, 'B': TIE}),
            ('nor3_1', {'A': 0, 'B': TIE, 'C': TIE}), ('nand3_1', {'A': 0, 'B': 0, 'C': 0}),
            ('o21ai_1', {'A1': 0, 'A2': TIE, 'B1': 0}), ('a21oi_1', {'A1': TIE, 'A2': TIE, 'B1': 0})],
    'AND2': [('and2_1', {'A': 0, 'B': 1}), ('and3_1', {'A': 0, 'B': 1, 'C': 0}),
             ('mux2_1', {'A0': TIE, 'A1': 0, 'S': 1})],
    'OR2': [('or2_1', {'A': 0, 'B': 1}), ('or3_1', {'A': 0, 'B': 1, 'C': TIE})],
    'OR3': [('or3_1', {'A': 0, 'B': 1, 'C': 2})],
    'BUF': [('buf_2', {'A': 0})],
    'XOR2': [('xor2_1', {'A': 0, 'B': 1})],
    'XNOR2': [('xnor2_1', {'A': 0, 'B': 1})],
    # ~(q ^ p) from q, p and ~(q & p)
    'XNORP': [('xnor2_1', {'A': 0, 'B': 1}), ('o21ai_1', {'A1': 0, 'A2': 1, 'B1': 2})],
    'MUX2': [('mux2_1', {'A0': 0, 'A1': 1, 'S': 2})],
    # a & ~s, with A1 left on its tie-low
    'ANDN': [('mux2_1', {'A0': 0, 'A1': TIE, 'S': 1})],
    # ~(old | (q & select)) from old, q and select
    'OAI21': [('o21ai_1', {'A1': 0, 'A2': 1, 'B1': 2})],
    'DELAY': [('dlygate4sd3_1', {'A': 0})],
    # old | (q & select), which is old or q as select is low or high, since
    # old is zero whenever select is high
    'MERGE': [('mux2_1', {'A0': 0, 'A1': 1, 'S': 2}), ('a21oi_1', {'A1': 2, 'A2': 1, 'B1': 0}),
              ('xor2_1', {'A': 0, 'B': 1})],
    'AOI': [('a21oi_1', {'A1': 2, 'A2': 1, 'B1': 0})],
}
OUTPUT_PIN = {'dlygate4sd3_1': 'X', 'and2_1': 'X', 'and3_1': 'X', 'or2_1': 'X', 'or3_1': 'X', 'buf_2': 'X', 'xor2_1': 'X',
              'mux2_1': 'X'}


def logic():
    gates = []

    def gate(out, function, *inputs):
        gates.append((out, function, list(inputs)))

    # Count enables, clear and reset terms: the low byte counts at each
    # event, the high byte when the low byte wraps. The reset's buffer
    # spares the tree's net, which has seven loads already.
    gate('rst', 'BUF', 'RST')
    gate('ev_n', 'NAND3', 'LE', 'LG', 'LR')
    gate('clr_n', 'INV', 'CLR')
    gate('en', 'NAND3', 'rst', 'ev_n', 'clr_n')
    gate('k_n', 'NAND2', 'rst', 'clr_n')
    gate('kh_n', 'NAND2', 'rst', 'clr_n')
    gate('k', 'INV', 'k_n')
    gate('lo_a', 'NAND3', 'Q0', 'Q1', 'Q2')
    gate('lo_b', 'NAND3', 'Q3', 'Q4', 'Q5')
    gate('lo_c', 'NAND2', 'Q6', 'Q7')
    gate('wrap_n', 'OR3', 'lo_a', 'lo_b', 'lo_c')
    gate('enh', 'OAI21', 'ev_n', 'wrap_n', 'k')

    # Bit 0 toggles, or takes the event alone at a clear; bit 8 toggles
    gate('m0', 'MUX2', 'Q0', 'ev_n', 'CLR')
    gate('d0', 'NOR2', 'NRST', 'm0')
    gate('d8', 'NOR2', 'kh_n', 'Q8')

    # Bits 1 to 7 and 9 to 15: carry chains in alternating polarity
    for low, high, clear in ((0, 8, 'k_n'), (8, 16, 'kh_n')):
        carry = f'Q{low}'
        for bit in range(low + 1, high):
            if (bit - low) % 2:
                gate(f'np{bit + 1}', 'NAND2', carry, f'Q{bit}')
                gate(f'xn{bit}', 'XNORP', f'Q{bit}', carry, f'np{bit + 1}')
                carry_n = f'np{bit + 1}'
            else:
                gate(f'xn{bit}', 'XOR2', f'Q{bit}', carry_n)
                if bit + 1 < high:
                    gate(f'p{bit + 1}', 'ANDN', f'Q{bit}', carry_n)
                    carry = f'p{bit + 1}'
            gate(f'd{bit}', 'NOR2', clear, f'xn{bit}')

    # Clear strobe's first core cycle, behind delay cells for hold
    gate('sd_n', 'NAND2', 'rst', 'STROBE')
    gate('seen_d', 'INV', 'sd_n')
    gate('pulse_d', 'NOR2', 'sd_n', 'SEEN')
    gate('seen_dl', 'DELAY', 'seen_d')
    gate('seen_dd', 'DELAY', 'seen_dl')
    gate('pulse_dl', 'DELAY', 'pulse_d')
    gate('pulse_dd', 'DELAY', 'pulse_dl')

    # Write of 0x02C with every byte strobe
    gate('wa', 'NOR3', 'AW11', 'AW10', 'AW9')
    gate('wb', 'NOR3', 'AW8', 'AW7', 'AW6')
    gate('wc_n', 'NAND3', 'wa', 'wb', 'AW5')
    gate('wd_n', 'NAND3', 'AW2', 'AW3', 'AWREADY')
    gate('we_n', 'NAND3', 'WS0', 'WS1', 'WS2')
    gate('wf_n', 'NAND3', 'WS3', 'AWVALID', 'WVALID')
    gate('wg', 'NOR3', 'wc_n', 'wd_n', 'AW4')
    gate('wh', 'NOR2', 'we_n', 'wf_n')
    gate('whb', 'AND2', 'wg', 'wh')
    gate('werr_d', 'ANDN', 'WERR_OLD', 'whb')

    # Reads of 0x02C and of ID
    gate('ra', 'AND2', 'ARREADY', 'ARVALID')
    gate('rp', 'NOR3', 'AR11', 'AR10', 'AR9')
    gate('rq', 'NOR3', 'AR8', 'AR7', 'AR6')
    gate('rb_n', 'NAND3', 'rp', 'rq', 'ra')
    gate('rt_n', 'NAND3', 'AR2', 'AR3', 'AR5')
    gate('rv', 'OR3', 'AR2', 'AR3', 'AR5')
    gate('hb', 'NOR3', 'rb_n', 'AR4', 'rt_n')
    gate('h0', 'NOR3', 'rb_n', 'AR4', 'rv')
    gate('rerr_d', 'ANDN', 'RERR_OLD', 'hb')

    # Count onto the read data, ID bit 0 onto bit 0
    gate('hba', 'BUF', 'hb')
    gate('hbb', 'BUF', 'hb')
    for bit in range(16):
        select = 'hba' if bit < 8 else 'hbb'
        gate(f'r{bit}', 'MERGE', f'DOLD{bit}', f'Q{bit}', select)
    gate('r0x', 'OR2', 'r0', 'h0')
    return gates


CORE = {'LE', 'LG', 'LR', 'RST', 'rst', 'NRST', 'CLR', 'SEEN', 'STROBE', 'en', 'k_n', 'ev_n', 'clr_n', 'sd_n',
        'seen_d', 'pulse_d', 'm0'}


def is_merge(net):
    return net.startswith(('hb', 'r')) and net not in ('rp', 'rq', 'rb_n', 'rt_n', 'rv', 'rerr_d', 'rst')


def weight(net):
    # The read data merges sit on paths with about 2 ns to spare, the
    # counter on one core cycle; the decodes have the most room
    if net.startswith(('DOLD', 'hb', 'r')) or net in ('WERR_OLD', 'werr_d'):
        return 5.0
    return 2.0 if is_core(net) else 1.0


def is_core(net):
    return net in CORE or (net[0] in 'Qdxpn' and net[1:2].isdigit()) or net.startswith(('np', 'xn'))


def solve(gates, spares, points):
    random.seed(15)

    # Candidate spares for every gate and flip-flop
    candidates = [[name for name, spare in spares.items()
                   if name.split('_')[1] in (NEAR if is_merge(out) else DECODE if out in DECODES else CLUSTERS)
                   and any(spare[0] == master for master, _ in IMPLEMENTATIONS[function])]
                  for out, function, _ in gates]
    flop_candidates = {flop: [name for name in spares if name.startswith(prefixes)]
                       for flop, prefixes in FLOPS.items()}

    # Nets as lists of their pins
    nets = collections.defaultdict(list)
    for index, (out, _, inputs) in enumerate(gates):
        for net in [out] + inputs:
            nets[net].append(('gate', index))
    for flop, d in FLOP_D.items():
        nets[flop].append(('flop', flop))
        nets[d].append(('flop', flop))
    for net, pins in CUTS.items():
        for pin in pins:
            nets[net].append(('point', pin.rsplit('/', 1)[0] if not pin.startswith('spare_') else pin.split('/')[0]))
    for net in list(nets):
        if net in points:
            nets[net].append(('point', net))
    for name, spare in spares.items():
        points.setdefault(name, spare[1:])

    def where(pin, place, flop_place):
        kind, ref = pin
        if kind == 'gate':
            return spares[place[ref]][1:]
        if kind == 'flop':
            return spares[flop_place[ref]][1:]
        return points[ref]

    def cost(net, place, flop_place):
        xs, ys = zip(*(where(pin, place, flop_place) for pin in nets[net]))
        length = max(xs) - min(xs) + max(ys) - min(ys)
        # Routes over 200 um cost more: they break the antenna rule and the slew limit first
        return weight(net) * (length + 4.0 * max(0.0, length - 150.0))

    # Start from any legal choice
    used = set()
    flop_place = {}
    for flop in FLOPS:
        flop_place[flop] = random.choice([s for s in flop_candidates[flop] if s not in used])
        used.add(flop_place[flop])
    place = [None] * len(gates)
    for index in sorted(range(len(gates)), key=lambda index: (not (is_merge(gates[index][0]) or gates[index][0] in DECODES),
                                                     len(candidates[index]))):
        free = [s for s in candidates[index] if s not in used]
        if not free:
            sys.exit(f'group_map: no spare left for {gates[index]}')
        place[index] = random.choice(free)
        used.add(place[index])
    owner = {s: ('gate', i) for i, s in enumerate(place)}
    owner.update({s: ('flop', f) for f, s in flop_place.items()})
    gate_nets = [[out] + inputs for out, _, inputs in gates]
    flop_nets = {flop: [flop, d] for flop, d in FLOP_D.items()}

    # Anneal over moves and swaps
    temperature = 200.0
    for _ in range(400000):
        if random.random() < 0.1:
            kind, ref = 'flop', random.choice(list(FLOPS))
            target = random.choice(flop_candidates[ref])
            current = flop_place[ref]
        else:
            kind, ref = 'gate', random.randrange(len(gates))
            target = random.choice(candidates[ref])
            current = place[ref]
        if target == current:
            continue
        other = owner.get(target)
        if other is not None:
            other_candidates = flop_candidates[other[1]] if other[0] == 'flop' else candidates[other[1]]
            if other[0] != kind or current not in other_candidates:
                continue
        touched = set(flop_nets[ref] if kind == 'flop' else gate_nets[ref])
        if other is not None:
            touched |= set(flop_nets[other[1]] if other[0] == 'flop' else gate_nets[other[1]])
        before = sum(cost(n, place, flop_place) for n in touched)
        table = flop_place if kind == 'flop' else place
        table[ref] = target
        if other is not None:
            table[other[1]] = current
        delta = sum(cost(n, place, flop_place) for n in touched) - before
        if delta > 0 and random.random() > math.exp(-delta / temperature):
            table[ref] = current
            if other is not None:
                table[other[1]] = target
        else:
            owner[target] = (kind, ref)
            if other is not None:
                owner[current] = other
            else:
                del owner[current]
        temperature = max(0.5, temperature * 0.99997)

    total = sum(cost(n, place, flop_place) for n in nets)

    def span(net):
        xs, ys = zip(*(where(pin, place, flop_place) for pin in nets[net]))
        return max(xs) - min(xs) + max(ys) - min(ys)
    longest = sorted(nets, key=lambda n: -span(n))[:8]
    print(f'group_map: {len(gates)} gates and {len(FLOPS)} flip-flops, weighted length {total:.0f} um')
    print('group_map: longest nets ' + ', '.join(
        f'{n} {span(n):.0f} um' for n in longest))
    return place, flop_place


def main():
    dump, out_path = sys.argv[1], sys.argv[2]
    spares, points = {}, {}
    for line in open(dump):
        fields = line.split()
        if fields[0] == 'SPARE':
            spares[fields[1]] = (fields[2].replace('sg13g2_', ''), float(fields[3]), float(fields[4]))
        else:
            points[fields[1]] = (float(fields[2]), float(fields[3]))

    # Place once with either form of each read data merge, then give each
    # merge placed on an a21oi its inverter and place again
    gates = logic()
    place, _ = solve(gates, spares, dict(points))
    split = []
    for index, (out, function, inputs) in enumerate(gates):
        if function == 'MERGE' and spares[place[index]][0] == 'a21oi_1':
            split.append((out + '_n', 'AOI', inputs))
            split.append((out, 'INV', [out + '_n']))
        elif function == 'MERGE' and spares[place[index]][0] == 'xor2_1':
            split.append((out + '_t', 'AND2', inputs[1:]))
            split.append((out, 'XOR2', [inputs[0], out + '_t']))
        elif function == 'MERGE':
            split.append((out, 'MUX2', inputs))
        else:
            split.append((out, function, inputs))
    gates = split
    place, flop_place = solve(gates, spares, points)

    # Cell table for eco/group_eco.tcl
    with open(out_path, 'w') as out:
        out.write('# Generated by eco/group_map.py from release 1.4\'s final database: do not edit\n')
        out.write('# Each row: spare cell, then pin and signal pairs; T keeps the pin on its tie-low\n')
        out.write('set group_cells {\n')
        for index, (net, function, inputs) in enumerate(gates):
            master = spares[place[index]][0]
            pins = dict(next(p for m, p in IMPLEMENTATIONS[function] if m == master))
            pairs = [f'{pin} {TIE if source == TIE else inputs[source]}' for pin, source in pins.items()]
            pairs.append(f'{OUTPUT_PIN.get(master, "Y")} {net}')
            out.write(f'  {{{place[index]} {{{" ".join(pairs)}}}}}\n')
        for flop, d in FLOP_D.items():
            out.write(f'  {{{flop_place[flop]} {{D {d} Q {flop}}}}}\n')
        out.write('}\n')
        out.write('set group_cuts {\n')
        for net, pins in CUTS.items():
            for pin in pins:
                out.write(f'  {{{pin} {net}}}\n')
        out.write('}\n')
    print(f'group_map: wrote {out_path}')


if __name__ == '__main__':
    main()
