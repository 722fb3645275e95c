#!/usr/bin/env python3
"""usage: scan_shift_bench.py TOP NETLIST BENCH CHAINS... [--clocks clk,hclk] [--expect N]"""
import argparse
import re
import sys

EXTRA_CYCLES = 64
PERIOD_NS = 10


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(r'^module\s+' + re.escape(top) + r'\b', text, re.M)
    if not start:
        sys.exit(f'FAIL: module {top} not found in {netlist}')
    end = text.index('endmodule', start.end())
    ports = []
    for direction, msb, lsb, name in re.findall(
            r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;', text[start.end():end], re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, width, name))
    return ports


def read_chains(paths):
    """Chains of the traced form, or of the stitch stage's listing: chain, position, instance, inverted."""
    chains = {}
    flops = {}
    for path in paths:
        listed = {}
        for line in open(path):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'chain':
                chain = {'index': int(words[1]), 'length': int(words[3]), 'polarity': int(words[5]),
                         'scan_in': words[7], 'scan_out': words[9]}
            elif words[0] == 'flop':
                listed.setdefault(int(words[1]), []).append((int(words[2]), int(words[3]), words[4]))
                continue
            elif words[2].startswith('scan_out['):
                index = int(words[0])
                chain = {'index': index, 'length': int(words[1]) - 1, 'polarity': int(words[3]),
                         'scan_in': f'scan_in[{index}]', 'scan_out': words[2]}
            else:
                # the listing gives the stored bit, and the flop's only output is its complement
                listed.setdefault(int(words[0]), []).append((int(words[1]), 1 - int(words[3]), words[2]))
                continue
            known = chains.get(chain['index'])
            if known and (known['length'], known['polarity']) != (chain['length'], chain['polarity']):
                sys.exit(f"FAIL: chain {chain['index']} has length {known['length']} and polarity {known['polarity']}, "
                         f"but {chain['length']} and {chain['polarity']} in {path}")
            chains[chain['index']] = chain
        flops.update(listed)
    return [chains[index] for index in sorted(chains)], flops


def path_to(name):
    # a flop inside a block reads block/flop; both are escaped identifiers in the netlist
    return 'dut.' + '.'.join('\\' + part + ' ' for part in name.split('/'))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('top')
    parser.add_argument('netlist')
    parser.add_argument('bench')
    parser.add_argument('chains', nargs='+')
    parser.add_argument('--clocks', default='clk')
    parser.add_argument('--expect', type=int, default=0, help='chains the design must have')
    options = parser.parse_args()

    ports = read_ports(options.netlist, options.top)
    chains, flops = read_chains(options.chains)
    clocks = options.clocks.split(',')
    if not chains:
        sys.exit(f'FAIL: no chain in {" ".join(options.chains)}')
    if options.expect and len(chains) != options.expect:
        sys.exit(f'FAIL: {len(chains)} chains traced, {options.expect} expected')
    for chain in chains:
        listed = flops.get(chain['index'], [])
        if len(listed) != chain['length']:
            sys.exit(f"FAIL: chain {chain['index']} lists {len(listed)} flops for a length of {chain['length']}")
    cycles = max(chain['length'] for chain in chains) + EXTRA_CYCLES

    lines = []
    emit = lines.append
    emit(f'module {options.top}_scan_shift_tb;')
    emit('  timeunit 1ns;')
    emit('  timeprecision 1ps;')
    emit('')
    emit(f'  localparam int CYCLES = {cycles};')
    emit(f'  localparam int CHAINS = {len(chains)};')
    emit('')
    for direction, width, name in ports:
        vector = f'[{width - 1}:0] ' if width > 1 else ''
        emit(f'  logic {vector}{name};')
    emit('')
    emit(f'  {options.top} dut (')
    emit(',\n'.join(f'    .{name}({name})' for _, _, name in ports))
    emit('  );')
    emit('')

    emit('  // chains as traced from the stitched layout')
    emit('  int chain_length [CHAINS] = \'{' + ', '.join(str(c['length']) for c in chains) + '};')
    emit('  logic chain_polarity [CHAINS] = \'{' + ', '.join(str(c['polarity']) for c in chains) + '};')
    emit('  int chain_index [CHAINS] = \'{' + ', '.join(str(c['index']) for c in chains) + '};')
    emit('  int mismatches [CHAINS];')
    emit('  int first_wrong [CHAINS];')
    emit('  int cycle;')
    emit('  logic [CHAINS-1:0] observed;')
    emit('')
    emit('  // a pseudo-random bit for each chain and cycle, so that swapped or shortened chains differ')
    emit('  function automatic logic pattern(int chain, int step);')
    emit('    logic [31:0] mix;')
    emit('    mix = chain * 32\'h9e3779b9 ^ step * 32\'h85ebca6b;')
    emit('    mix = mix ^ (mix >> 15);')
    emit('    mix = mix * 32\'h2c1b3c6d;')
    emit('    mix = mix ^ (mix >> 12);')
    emit('    return mix[7];')
    emit('  endfunction')
    emit('')

    emit('  task automatic drive_inputs(int step);')
    for number, chain in enumerate(chains):
        emit(f'    {chain["scan_in"]} = pattern({number}, step);')
    emit('  endtask')
    emit('')

    emit('  function automatic logic [CHAINS-1:0] scan_outputs();')
    emit('    logic [CHAINS-1:0] value;')
    for number, chain in enumerate(chains):
        emit(f'    value[{number}] = {chain["scan_out"]};')
    emit('    return value;')
    emit('  endfunction')
    emit('')

    emit('  // the output of flop k holds the bit driven k cycles before the last edge')
    emit('  task automatic check_flop(int number, int position, logic sense, logic value);')
    emit('    if (value !== (pattern(number, CYCLES - position + 1) ^ sense)) begin')
    emit('      if (first_wrong[number] == 0 || position < first_wrong[number]) first_wrong[number] = position;')
    emit('    end')
    emit('  endtask')
    emit('')
    emit('  task automatic check_flops();')
    for number, chain in enumerate(chains):
        for position, sense, name in flops[chain['index']]:
            emit(f'    check_flop({number}, {position}, {sense}, {path_to(name)}.QN);')
    emit('  endtask')
    emit('')

    emit('  // shift clocks')
    for clock in clocks:
        emit('  initial begin')
        emit(f'    {clock} = 1\'b0;')
        emit(f'    forever #{PERIOD_NS / 2} {clock} = ~{clock};')
        emit('  end')
    emit('')

    held = [(width, name) for direction, width, name in ports
            if direction == 'input' and name not in clocks and name != 'scan_en']
    emit('  initial begin')
    for width, name in held:
        emit(f'    {name} = \'0;')
    emit('    scan_en = 1\'b1;')
    emit('    for (int number = 0; number < CHAINS; number++) begin')
    emit('      mismatches[number] = 0;')
    emit('      first_wrong[number] = 0;')
    emit('    end')
    emit('    drive_inputs(1);')
    emit(f'    @(posedge {clocks[0]});')
    emit('    for (cycle = 1; cycle <= CYCLES; cycle++) begin')
    emit(f'      @(negedge {clocks[0]});')
    emit('      observed = scan_outputs();')
    emit('      for (int number = 0; number < CHAINS; number++) begin')
    emit('        if (cycle >= chain_length[number] &&')
    emit('            observed[number] !== (pattern(number, cycle - chain_length[number] + 1) ^ chain_polarity[number])) begin')
    emit('          mismatches[number]++;')
    emit('        end')
    emit('      end')
    emit('      if (cycle == CYCLES) break;')
    emit('      drive_inputs(cycle + 1);')
    emit(f'      @(posedge {clocks[0]});')
    emit('    end')
    emit('')
    emit('    check_flops();')
    emit('    for (int number = 0; number < CHAINS; number++) begin')
    emit('      if (mismatches[number] || first_wrong[number]) begin')
    emit('        $display("chain %0d: %0d of %0d bits wrong at the scan output, first wrong flop at position %0d of %0d",')
    emit('                 chain_index[number], mismatches[number], CYCLES - chain_length[number] + 1,')
    emit('                 first_wrong[number], chain_length[number]);')
    emit('      end')
    emit('    end')
    emit('    begin')
    emit('      int failed;')
    emit('      failed = 0;')
    emit('      for (int number = 0; number < CHAINS; number++) begin')
    emit('        if (mismatches[number] || first_wrong[number]) failed++;')
    emit('      end')
    emit('      if (failed == 0) begin')
    lengths = sorted({chain['length'] for chain in chains})
    span = f'{lengths[0]}' if len(lengths) == 1 else f'{lengths[0]} to {lengths[-1]}'
    emit(f'        $display("PASS: %0d chains of {span} flops shift for %0d cycles", CHAINS, CYCLES);')
    emit('        $display("BENCH PASS");')
    emit('      end else begin')
    emit('        $display("FAIL: %0d of %0d chains do not shift", failed, CHAINS);')
    emit('        $display("BENCH FAIL (%0d chains)", failed);')
    emit(f'        $error("{options.top}_scan_shift_tb: %0d chains failed", failed);')
    emit('      end')
    emit('    end')
    emit('    $finish;')
    emit('  end')
    emit('')
    emit('endmodule')

    with open(options.bench, 'w') as bench:
        bench.write('\n'.join(lines) + '\n')
    print(f'{len(chains)} chains, {sum(c["length"] for c in chains)} flops, {cycles} shift cycles')


if __name__ == '__main__':
    main()
