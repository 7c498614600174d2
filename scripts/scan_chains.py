import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.M | re.S)
CONNECTION = re.compile(r'\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)')

# Pins of the cells that a chain may pass through
BUFFER = re.compile(r'^(BUF|HB)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDFH')
CLOCK_GATE = re.compile(r'^ICG')


def net_name(text):
    return text[1:] if text.startswith('\\') else text


def read_netlist(path):
    text = open(path).read()
    module = text.index('module ')
    body = text[text.index(';', module) + 1:]
    loads = defaultdict(list)
    drivers = {}
    instances = {}
    for master, name, connections in INSTANCE.findall(body):
        if master in ('input', 'output', 'wire', 'assign', 'module', 'endmodule'):
            continue
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net}
        instances[net_name(name)] = (master, pins)
        for pin, net in pins.items():
            if pin in ('Y', 'QN', 'GCLK', 'Q', 'CON', 'SN'):
                drivers[net] = (net_name(name), pin)
            else:
                loads[net].append((net_name(name), pin))
    if 'assign ' in body:
        sys.exit(f'{path}: assign statements are not traced')
    return instances, loads, drivers


def through_buffers(net, loads, instances):
    """Nets reached from net through buffers and inverters, with their inversion."""
    reached = {net: 0}
    pending = [net]
    while pending:
        current = pending.pop()
        for name, pin in loads.get(current, ()):
            master = instances[name][0]
            if pin != 'A' or not (BUFFER.match(master) or INVERTER.match(master)):
                continue
            output = instances[name][1].get('Y')
            if output is None or output in reached:
                continue
            reached[output] = reached[current] ^ (1 if INVERTER.match(master) else 0)
            pending.append(output)
    return reached


def clock_source(net, instances, drivers):
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        master, pins = instances[name]
        if CLOCK_GATE.match(master):
            net = pins['CLK']
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins['A']
        else:
            return f'{name}/{pin}'
    return net


def trace(instances, loads, drivers, chain):
    scan_in = f'scan_in[{chain}]'
    scan_out = f'scan_out[{chain}]'
    flops = []
    inversion = 0
    net = scan_in
    while True:
        reached = through_buffers(net, loads, instances)
        scan_inputs = [(name, reached[n]) for n in reached for name, pin in loads.get(n, ())
                       if pin == 'SI' and SCAN_FLOP.match(instances[name][0])]
        if len(scan_inputs) > 1:
            sys.exit(f'chain {chain}: {net} reaches the scan inputs of {len(scan_inputs)} flops')
        if not scan_inputs:
            break
        name, inverted = scan_inputs[0]
        if name in flops:
            sys.exit(f'chain {chain}: loop at {name}')
        flops.append(name)
        inversion ^= inverted ^ 1
        net = instances[name][1].get('QN')
        if net is None:
            sys.exit(f'chain {chain}: {name} drives nothing from QN')

    # The scan output is driven from the chain's last net by one gate, buffered or not
    if scan_out not in drivers:
        sys.exit(f'chain {chain}: {scan_out} has no driver')
    gate = drivers[scan_out][0]
    while BUFFER.match(instances[gate][0]):
        gate = drivers[instances[gate][1]['A']][0]
    gate_inputs = [net for pin, net in instances[gate][1].items() if net in reached and pin != 'Y']
    if not flops:
        sys.exit(f'chain {chain}: {scan_in} reaches no scan flop')
    if not gate_inputs:
        sys.exit(f'chain {chain}: {scan_out} does not read the last flop {flops[-1]}')
    inversion ^= reached[gate_inputs[0]]
    return flops, inversion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--chains', required=True, help='clock of each chain in order, as clk:16,pclk:1')
    parser.add_argument('--plusargs', required=True, help='file of plusargs for the testbench')
    parser.add_argument('--list', help='file of the flops of each chain')
    arguments = parser.parse_args()

    expected_clocks = []
    for item in arguments.chains.split(','):
        clock, count = item.split(':')
        expected_clocks += [clock] * int(count)

    instances, loads, drivers = read_netlist(arguments.netlist)
    all_flops = {name for name, (master, pins) in instances.items() if SCAN_FLOP.match(master)}
    if not all_flops:
        sys.exit(f'{arguments.netlist}: no scan flops')

    plusargs = [f'+chains={len(expected_clocks)}']
    listing = []
    chained = set()
    failed = False
    for chain, expected_clock in enumerate(expected_clocks):
        flops, inversion = trace(instances, loads, drivers, chain)
        clocks = {clock_source(instances[name][1]['CLK'], instances, drivers) for name in flops}
        print(f'Chain {chain}: {len(flops)} flops, clock {" ".join(sorted(clocks))}, '
              f'{"inverting" if inversion else "not inverting"}')
        if clocks != {expected_clock}:
            print(f'SCAN-CHAINS FAIL chain {chain}: clocked by {" ".join(sorted(clocks))}, not {expected_clock} alone')
            failed = True
        plusargs += [f'+length{chain}={len(flops)}', f'+invert{chain}={inversion}']
        listing += [f'{chain} {index} {name}' for index, name in enumerate(flops)]
        chained.update(flops)

    unchained = sorted(all_flops - chained)
    if unchained:
        print(f'SCAN-CHAINS FAIL {len(unchained)} scan flops on no chain, {unchained[0]} first')
        failed = True
    print(f'{len(chained)} of {len(all_flops)} scan flops on {len(expected_clocks)} chains')

    open(arguments.plusargs, 'w').write('\n'.join(plusargs) + '\n')
    if arguments.list:
        open(arguments.list, 'w').write('\n'.join(listing) + '\n')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
