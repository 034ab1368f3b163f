#!/usr/bin/env python3
# ==============================================================================
# scan_flush.py - pattern flush through every scan chain of a netlist
# ==============================================================================

import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

# Chains by clock as scan_in/scan_out bits, and the bits that pass through
# each partition instance
LEVELS = {
    'nfhd_part': {
        'bench':  'scan_flush_part',
        'width':  4,
        'clocks': collections.OrderedDict([('clk', range(0, 4))]),
        'blocks': {},
    },
    'nfhd_top': {
        'bench':  'scan_flush_top',
        'width':  20,
        'clocks': collections.OrderedDict([('clk', range(0, 19)), ('mac_clk', range(19, 20))]),
        'blocks': {'u_part%d' % part: range(4 * part, 4 * part + 4) for part in range(4)},
    },
}
PARTITION     = 'nfhd_part'
CLOCK_PULSE   = {'clk': 1, 'mac_clk': 2}

# Pattern
MARKER        = 0xF0F0CA53
MARKER_BITS   = 32
SEARCH_BITS   = 64
PATTERN_BITS  = 1024

# Cells
SCAN_FLOP     = re.compile(r'^SDF[HL]x\w+_ASAP7_75t_\w+$')
PLAIN_STORAGE = re.compile(r'^(DFF|DHL|DLL)\w*_ASAP7_75t_\w+$')

# Sources, from the repository root
DRIVER        = 'tb/checks/scan_flush_driver.sv'
CLOCK_GATE    = 'tb/models/ICGx1_ASAP7_75t_R.v'
SRAM_MODELS   = ['tb/models/fakeram_256x64.v', 'tb/models/fakeram7_256x256.v']

# Exit status
PASS, MISMATCH, CANNOT_RUN = 0, 1, 2


class CannotRun(Exception):
    pass


# ------------------------------------------------------------------------------
# Netlist reading
# ------------------------------------------------------------------------------

KEYWORDS     = {'module', 'endmodule', 'input', 'output', 'inout', 'wire', 'reg', 'assign', 'supply0', 'supply1'}
MODULE       = re.compile(r'^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)')
INSTANCE     = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$')
EMPTY_ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*;')


def read_netlist(path):
    # Instances of each module as (master, name, any pin connected)
    modules = collections.OrderedDict()
    undriven = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                current = match.group(1)
                modules[current] = []
                continue
            match = INSTANCE.match(line)
            if match and current is not None and match.group(1) not in KEYWORDS:
                connected = not match.group(3).lstrip().startswith(')')
                modules[current].append((match.group(1), match.group(2), connected))
                continue
            match = EMPTY_ASSIGN.match(line)
            if match:
                undriven.append(match.group(1))

    # A port whose net was taken away is written as an assign without a source
    if undriven:
        raise CannotRun('%s assigns nothing to %s' % (path, ', '.join(undriven[:8])))
    return modules


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as source:
            for line in source:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


def scan_flops(modules, name):
    # Submodules count, partitions do not
    total = 0
    for master, _, _ in modules[name]:
        if SCAN_FLOP.match(master):
            total += 1
        elif master in modules and master != PARTITION:
            total += scan_flops(modules, master)
    return total


def plain_storage(modules):
    found = collections.Counter()
    for instances in modules.values():
        for master, _, _ in instances:
            if PLAIN_STORAGE.match(master):
                found[master] += 1
    return found


# ------------------------------------------------------------------------------
# Stimulus
# ------------------------------------------------------------------------------

# Each chain gets the marker, then pseudo-random bits from a seed of its own,
# so that a crossed chain shows another chain's bits.
def chain_sequence(level, chain, length):
    marker = format(MARKER, '0%db' % MARKER_BITS)
    generator = random.Random('%s/%d' % (level, chain))
    rest = ''.join(generator.choice('01') for _ in range(length - MARKER_BITS))
    return marker + rest


# Each clock shifts alone, so a chain that mixes clocks breaks.
def write_stimulus(path, level, cycles):
    setup = LEVELS[level]
    width_digits = (setup['width'] + 3) // 4
    sent = {}
    with open(path, 'w') as stimulus:
        for clock, chains in setup['clocks'].items():
            sequences = {chain: chain_sequence(level, chain, cycles) for chain in chains}
            sent[clock] = sequences
            for cycle in range(cycles):
                word = 0
                for chain, bits in sequences.items():
                    if bits[cycle] == '1':
                        word |= 1 << chain
                stimulus.write('%x %0*x\n' % (CLOCK_PULSE[clock], width_digits, word))
    return sent


def read_response(path, level, cycles):
    setup = LEVELS[level]
    with open(path) as response:
        words = [int(line, 16) for line in response if line.strip()]
    expected = cycles * len(setup['clocks'])
    if len(words) != expected:
        raise CannotRun('%s holds %d cycles, %d were sent' % (path, len(words), expected))
    seen = {}
    for phase, (clock, chains) in enumerate(setup['clocks'].items()):
        window = words[phase * cycles:(phase + 1) * cycles]
        seen[clock] = {chain: ''.join('1' if (word >> chain) & 1 else '0' for word in window)
                       for chain in chains}
    return seen


# ------------------------------------------------------------------------------
# Analysis
# ------------------------------------------------------------------------------

def invert(bits):
    return bits.translate(str.maketrans('01', '10'))


# Delay, inversion, and bits intact from the first marker seen
def measure(sent, seen):
    key = sent[:SEARCH_BITS]
    found = []
    for inverted, pattern in ((False, key), (True, invert(key))):
        delay = seen.find(pattern)
        if delay >= 0:
            found.append((delay, inverted))
    if not found:
        return None
    delay, inverted = min(found)
    expected = sent[:len(seen) - delay]
    if inverted:
        expected = invert(expected)
    received = seen[delay:]
    intact = next((index for index, (a, b) in enumerate(zip(expected, received)) if a != b), len(received))
    return delay, inverted, intact, len(received)


def check_chains(level, sent, seen):
    lengths = {}
    rows = []
    failures = []
    for clock, chains in LEVELS[level]['clocks'].items():
        for chain in chains:
            port = 'scan_out[%d]' % chain
            result = measure(sent[clock][chain], seen[clock][chain])
            if result is None:
                levels = set(seen[clock][chain])
                text = 'no pattern from scan_in[%d]' % chain
                if len(levels) == 1:
                    text += ', held at %s' % levels.pop()
                others = [other for other in chains if other != chain
                          and measure(sent[clock][other], seen[clock][chain]) is not None]
                if others:
                    text += ', carries the pattern of scan_in[%d]' % others[0]
                failures.append('%s: %s' % (port, text))
                rows.append((chain, clock, '-', '-', '-', 'fail'))
                continue
            delay, inverted, intact, received = result
            lengths[chain] = delay
            verdict = 'pass'
            if delay == 0:
                failures.append('%s: follows scan_in[%d] with no flop between' % (port, chain))
                verdict = 'fail'
            if intact < received:
                failures.append('%s: pattern broken after %d of %d bits' % (port, intact, received))
                verdict = 'fail'
            if received < MARKER_BITS + PATTERN_BITS:
                failures.append('%s: only %d bits seen after %d cycles' % (port, received, delay))
                verdict = 'fail'
            if inverted != (delay % 2 == 1):
                failures.append('%s: %s after %d inverting flops' %
                                (port, 'inverted' if inverted else 'not inverted', delay))
                verdict = 'fail'
            rows.append((chain, clock, delay, 'inverted' if inverted else 'direct',
                         '%d/%d' % (intact, received), verdict))
    return lengths, rows, failures


def check_sums(level, lengths, modules, part_modules):
    setup = LEVELS[level]
    rows = []
    failures = []
    groups = []
    if level == PARTITION:
        groups.append(('nfhd_part', list(setup['clocks']['clk']), scan_flops(modules, PARTITION)))
    else:
        top = modules[level]
        blocks = {name: master for master, name, _ in top if master == PARTITION}
        own = scan_flops(modules, level)
        own_bits = [chain for chains in setup['clocks'].values() for chain in chains]
        for name, bits in setup['blocks'].items():
            if name not in blocks:
                failures.append('%s: no instance of %s in the top netlist' % (name, PARTITION))
                continue
            groups.append((name, list(bits), scan_flops(part_modules, PARTITION)))
            own_bits = [chain for chain in own_bits if chain not in bits]
        groups.append(('%s own' % level, own_bits, own))
    for name, bits, flops in groups:
        measured = [lengths[chain] for chain in bits if chain in lengths]
        total = sum(measured) if len(measured) == len(bits) else None
        verdict = 'pass' if total == flops else 'fail'
        rows.append((name, '%d..%d' % (bits[0], bits[-1]), flops, '-' if total is None else total, verdict))
        if total is None:
            failures.append('%s: chains %d..%d not all measured' % (name, bits[0], bits[-1]))
        elif total != flops:
            failures.append('%s: chains %d..%d hold %d flops, the netlist has %d scan flops' %
                            (name, bits[0], bits[-1], total, flops))
    return rows, failures


def write_report(path, level, netlists, chain_rows, sum_rows, failures, times):
    with open(path, 'w') as report:
        report.write('Scan flush of %s\n\n' % level)
        for netlist in netlists:
            report.write('netlist  %s\n' % netlist)
        report.write('\n%-6s %-8s %7s %-9s %-12s %s\n' % ('chain', 'clock', 'length', 'polarity', 'intact', 'result'))
        for row in chain_rows:
            report.write('%-6s %-8s %7s %-9s %-12s %s\n' % row)
        report.write('\n%-14s %-8s %11s %9s %s\n' % ('group', 'chains', 'scan flops', 'on chains', 'result'))
        for row in sum_rows:
            report.write('%-14s %-8s %11s %9s %s\n' % row)
        report.write('\n')
        for failure in failures:
            report.write('FAIL %s\n' % failure)
        report.write('%d failures; build %.0f s, simulation %.0f s\n' % (len(failures), times[0], times[1]))


# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

# Taps, fillers and decaps have no Liberty and no signal pin
def physical_stubs(path, netlist_modules, known):
    portless = set()
    connected = set()
    for instances in netlist_modules:
        for module in instances.values():
            for master, _, is_connected in module:
                (connected if is_connected else portless).add(master)
    for instances in netlist_modules:
        known = known | set(instances)
    missing = sorted(master for master in connected if master not in known)
    if missing:
        raise CannotRun('no model for %s' % ', '.join(missing[:10]))
    with open(path, 'w') as stubs:
        for master in sorted(portless - known):
            stubs.write('module %s;\nendmodule\n' % master)


def run(command, log_path):
    with open(log_path, 'w') as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if status != 0:
        raise CannotRun('%s stops with status %d, see %s' % (command[0], status, log_path))


def flush(arguments):
    level = arguments.level
    setup = LEVELS[level]
    netlists = [arguments.netlist]
    if level != PARTITION:
        netlists.append(arguments.part_netlist)
    bench = 'tb/checks/%s.sv' % setup['bench']
    for path in netlists + [arguments.cells, DRIVER, CLOCK_GATE, bench] + SRAM_MODELS:
        if not path or not os.path.isfile(path):
            raise CannotRun('missing file %s' % path)
    os.makedirs(arguments.out, exist_ok=True)

    # Netlists and cell models
    modules = read_netlist(arguments.netlist)
    if level not in modules:
        raise CannotRun('%s holds no module %s' % (arguments.netlist, level))
    part_modules = modules
    if level != PARTITION:
        part_modules = read_netlist(arguments.part_netlist)
        if PARTITION not in part_modules:
            raise CannotRun('%s holds no module %s' % (arguments.part_netlist, PARTITION))
    models = [arguments.cells, CLOCK_GATE] + SRAM_MODELS
    stubs = os.path.join(arguments.out, 'physical_cells.v')
    physical_stubs(stubs, [modules, part_modules], defined_modules(models))

    # Stimulus
    # The longest chain can hold every scan flop of the level.
    bound = scan_flops(modules, level)
    if level != PARTITION:
        bound += len(setup['blocks']) * scan_flops(part_modules, PARTITION)
    cycles = bound + MARKER_BITS + PATTERN_BITS
    stimulus = os.path.join(arguments.out, 'stimulus.txt')
    response = os.path.join(arguments.out, 'response.txt')
    sent = write_stimulus(stimulus, level, cycles)

    # Build
    # At -O0 the build takes about half the time of Verilator's -Os, and the
    # shift still takes seconds. A module defined twice is an error, since
    # Verilator would otherwise keep one of them in silence.
    started = time.time()
    objects = os.path.join(arguments.out, 'obj')
    run(['verilator', '--binary', '-j', str(arguments.threads), '--top-module', setup['bench'],
         '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Werror-MODDUP', '--Mdir', objects, '-o', 'scan_flush_sim',
         '-MAKEFLAGS', 'OPT_FAST=%s OPT_SLOW=%s' % (arguments.optimize, arguments.optimize),
         DRIVER, bench] + models + [stubs] + netlists,
        os.path.join(arguments.out, 'build.log'))
    built = time.time()

    # Shift
    if os.path.exists(response):
        os.remove(response)
    run([os.path.join(objects, 'scan_flush_sim'), '+stimulus=' + stimulus, '+response=' + response],
        os.path.join(arguments.out, 'simulation.log'))
    finished = time.time()
    seen = read_response(response, level, cycles)

    # Verdict
    lengths, chain_rows, failures = check_chains(level, sent, seen)
    sum_rows, sum_failures = check_sums(level, lengths, modules, part_modules)
    failures += sum_failures
    storage = plain_storage(modules)
    if level != PARTITION:
        storage += plain_storage(part_modules)
    for master, count in sorted(storage.items()):
        failures.append('%d %s outside scan' % (count, master))
    times = (built - started, finished - built)
    write_report(os.path.join(arguments.out, 'scan_flush.rpt'), level, netlists,
                 chain_rows, sum_rows, failures, times)

    for chain, clock, length, polarity, intact, verdict in chain_rows:
        print('%s %s chain %d (%s): %s flops, %s, %s bits intact' %
              (verdict, level, chain, clock, length, polarity, intact))
    for name, bits, flops, total, verdict in sum_rows:
        print('%s %s chains %s: %s on chains, %d scan flops' % (verdict, name, bits, total, flops))
    for failure in failures:
        print('FAIL %s' % failure)
    print('scan_flush %s: %d failures, %d cycles a clock; build %.0f s, simulation %.0f s' %
          (level, len(failures), cycles, times[0], times[1]))
    return MISMATCH if failures else PASS


# ------------------------------------------------------------------------------
# Broken copies for the self-test
# ------------------------------------------------------------------------------

FLOP_BLOCK = re.compile(r'^\s*(SDF[HL]x\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
PIN        = re.compile(r'\.(\w+)\(([^()]*)\)')


def flop_blocks(text):
    flops = []
    for match in FLOP_BLOCK.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append({'name': match.group(2), 'pins': pins, 'span': match.span(3), 'body': match.group(3)})
    return flops


def replace_scan_input(text, flop, net):
    # An escaped name ends at a space
    if net.startswith('\\'):
        net += ' '
    body = re.sub(r'\.SI\([^()]*\)', lambda _: '.SI(%s)' % net, flop['body'])
    start, end = flop['span']
    return text[:start] + body + text[end:]


def mutate(arguments):
    with open(arguments.netlist) as netlist:
        text = netlist.read()
    flops = flop_blocks(text)
    by_output = {flop['pins'].get('QN'): flop for flop in flops}
    linked = [flop for flop in flops if flop['pins'].get('SI') in by_output]
    kind = arguments.mutate

    if kind in ('cut', 'skip'):
        if not linked:
            raise CannotRun('no scan flop of %s takes another flop\'s output' % arguments.netlist)
        flop = linked[len(linked) // 2]
        if kind == 'cut':
            text = replace_scan_input(text, flop, "1'b0")
            print('scan_flush: %s takes its scan input from a low tie' % flop['name'])
        else:
            previous = by_output[flop['pins']['SI']]
            text = replace_scan_input(text, flop, previous['pins']['SI'])
            print('scan_flush: %s bypasses %s' % (flop['name'], previous['name']))

    if kind == 'cross':
        # The drivers of scan_out[0] and scan_out[1] exchange their outputs
        first = re.compile(r'\(\s*scan_out\[0\]\s*\)')
        second = re.compile(r'\(\s*scan_out\[1\]\s*\)')
        if not first.search(text) or not second.search(text):
            raise CannotRun('no cell drives scan_out[0] and scan_out[1] in %s' % arguments.netlist)
        text = first.sub('(scan_out_crossed_0)', text)
        text = second.sub('(scan_out[0])', text)
        text = text.replace('(scan_out_crossed_0)', '(scan_out[1])')
        print('scan_flush: scan_out[0] and scan_out[1] exchange drivers')

    with open(arguments.output, 'w') as output:
        output.write(text)
    return PASS


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Scan chain flush of a gate-level netlist')
    parser.add_argument('--level', choices=sorted(LEVELS), default=PARTITION)
    parser.add_argument('--netlist', required=True, help='netlist of the level')
    parser.add_argument('--part-netlist', help='partition netlist, for the top')
    parser.add_argument('--cells', help='cell models written from the Liberty files')
    parser.add_argument('--out', help='folder of this run')
    parser.add_argument('--threads', type=int, default=2)
    parser.add_argument('--optimize', default='-O0', help='C++ optimization of the simulator')
    parser.add_argument('--mutate', choices=('cut', 'skip', 'cross'), help='write a broken copy instead')
    parser.add_argument('--output', help='broken copy')
    arguments = parser.parse_args()
    try:
        if arguments.mutate:
            if not arguments.output or not os.path.isfile(arguments.netlist):
                raise CannotRun('--mutate needs an existing --netlist and an --output')
            return mutate(arguments)
        if not arguments.out:
            raise CannotRun('no --out folder')
        return flush(arguments)
    except CannotRun as reason:
        print('FAIL scan_flush %s: %s' % (arguments.level, reason))
        return CANNOT_RUN


if __name__ == '__main__':
    sys.exit(main())
