#!/usr/bin/env python3
# ============================================================================
# check_latency.py - tile latency at the partition ports against 20 cycles
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

ROOT           = os.path.abspath(os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
LATENCY_LIMIT  = 20
PORTS          = 4
TILE_PRBS      = 16
CLOCK_PERIOD   = '0.889'
THREADS        = '4'
PRB_SIZES      = (25, 28, 37, 43, 48)
NO_MARK        = 0xFFF

PROBE_LINE     = re.compile(r'^LATENCY mark (\d+) port (\d) symbol (\d+) tile (\d+) '
                            r'in_cycle (\d+) eq_cycle (\d+) cycles (-?\d+)$')
RESULT_LINE    = re.compile(r'^port (\d) symbol (\d+) tile (\d+) section (\d+)-(\d+) '
                            r'(within|straddling) cycles (-?\d+)$')


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Bench build and run
# ----------------------------------------------------------------------------

def run(command, log, cwd=ROOT):
    with open(log, 'w') as handle:
        handle.write(' '.join(command) + '\n')
        handle.flush()
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise CheckError('%s failed with exit code %d, see %s' % (command[0], result.returncode, log))


def build_bench(out):
    rtl = sorted(os.path.join('rtl', name) for name in os.listdir(os.path.join(ROOT, 'rtl')) if name.endswith('.v'))
    models = ['tb/models/fakeram_256x64.v', 'tb/models/fakeram7_256x256.v', 'tb/models/ICGx1_ASAP7_75t_R.v']
    command = ['verilator', '--binary', '--timing', '-j', THREADS, '--timescale', '1ns/1ps',
               '-Wno-fatal', '-Wno-lint', '-Wno-style', '-Wno-UNOPTFLAT', '-Wno-MODDUP', '-Wno-TIMESCALEMOD',
               '-Wno-ZERODLY', '--x-initial', 'unique', '--x-assign', 'unique',
               '--top-module', 'nfhd_tb', '--Mdir', os.path.join(out, 'obj'), '-o', 'bench',
               '-Itb', '-Irtl', *models, *rtl, 'tb/nfhd_tb.sv', 'tb/checks/nfhd_latency_probe.sv']
    run(command, os.path.join(out, 'build.log'))
    return os.path.join(out, 'obj', 'bench')


def run_bench(program, out):
    log = os.path.join(out, 'run.log')
    run([program, '+verilator+seed+1', '+test=latency', '+period_ns=' + CLOCK_PERIOD], log)
    return log


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def frame_bytes(frames, start, length):
    data = bytearray()
    for index in range((length + 7) // 8):
        data += frames[start + index].to_bytes(8, 'little')
    return bytes(data[:length])


def sections_of(data):
    # Sections of an IQ frame, as (first byte, start PRB, PRB count, PRB size). The PRB size
    # follows the stream's compression, which the frame does not carry, so it is the one size
    # whose sections end exactly at the payload end.
    offset = 14 + (4 if data[12:14] == b'\x81\x00' else 0)
    payload_end = offset + 4 + int.from_bytes(data[offset + 2:offset + 4], 'big')
    first = offset + 12
    fits = []
    for size in PRB_SIZES:
        found = []
        position = first
        while position + 4 <= payload_end:
            start = ((data[position + 1] & 0x3) << 8) | data[position + 2]
            count = data[position + 3]
            found.append((position, start, count, size))
            position += 4 + count * size
        if position == payload_end and found:
            fits.append(found)
    if len(fits) != 1:
        raise CheckError('the sections of a marked frame cannot be told apart (%d PRB sizes fit)' % len(fits))
    return fits[0]


def mark_sections(case_directory):
    # {mark: (first PRB, last PRB, completing PRB) of the section that holds the marked beat}
    index = read_hex(os.path.join(case_directory, 'latency_index.hex'))
    frames = read_hex(os.path.join(case_directory, 'latency_frames.hex'))
    found = {}
    for frame in range(len(index) // 2):
        header = index[2 * frame]
        extra = index[2 * frame + 1]
        mark_word = (extra >> 32) & 0xFFF
        if mark_word == NO_MARK:
            continue
        mark = (extra >> 44) & 0xF
        data = frame_bytes(frames, header & 0xFFFFFF, (header >> 24) & 0xFFFF)
        for position, start, count, size in sections_of(data):
            for prb in range(count):
                last_byte = position + 4 + (prb + 1) * size - 1
                if last_byte // 8 == mark_word:
                    found[mark] = (start, start + count - 1, start + prb)
        if mark not in found:
            raise CheckError('mark %d: no PRB of its frame ends in beat %d' % (mark, mark_word))
    return found


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def results_from_log(log, sections):
    lines = []
    passed = False
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if line == 'BENCH PASS':
                passed = True
            if not line.startswith('LATENCY'):
                continue
            match = PROBE_LINE.match(line)
            if not match:
                raise CheckError('unparsed probe line: %s' % line)
            mark, port, symbol, tile, _, _, cycles = (int(field) for field in match.groups())
            if mark not in sections:
                raise CheckError('mark %d is not in the case files' % mark)
            first, last, completing = sections[mark]
            if completing // TILE_PRBS != tile:
                raise CheckError('mark %d: PRB %d does not complete tile %d' % (mark, completing, tile))
            kind = 'straddling' if first // TILE_PRBS != last // TILE_PRBS else 'within'
            lines.append('port %d symbol %d tile %d section %d-%d %s cycles %d' %
                         (port, symbol, tile, first, last, kind, cycles))
    if not passed:
        raise CheckError('the bench did not pass, see %s' % log)
    return lines


def check_results(path):
    failures = []
    ports = set()
    straddling = 0
    worst = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('#'):
                continue
            match = RESULT_LINE.match(line)
            if not match:
                failures.append('line %d not parsed: %s' % (number, line))
                continue
            port = int(match.group(1))
            cycles = int(match.group(7))
            ports.add(port)
            if match.group(6) == 'straddling':
                straddling += 1
            worst = cycles if worst is None else max(worst, cycles)
            if cycles > LATENCY_LIMIT or cycles < 0:
                failures.append('line %d: %d cycles, limit %d: %s' % (number, cycles, LATENCY_LIMIT, line))
    for port in range(PORTS):
        if port not in ports:
            failures.append('port %d has no measurement' % port)
    if straddling == 0:
        failures.append('no measurement of a section that straddles a tile edge')
    for failure in failures:
        print('FAIL %s' % failure)
    if failures:
        print('check_latency: FAIL (%s)' % path)
        return 1
    print('check_latency: PASS, worst %d cycles of %d, %d straddling cases (%s)' %
          (worst, LATENCY_LIMIT, straddling, path))
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description='Tile latency from in_* of each partition to eq_*')
    parser.add_argument('--out', help='build folder: build and run the bench, then check')
    parser.add_argument('--check', help='check a result file only')
    arguments = parser.parse_args()
    if arguments.check:
        return check_results(arguments.check)
    if not arguments.out:
        parser.error('give --out or --check')

    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    results = os.path.join(out, 'latency.txt')
    if os.path.exists(results):
        os.remove(results)
    try:
        sections = mark_sections(os.path.join(ROOT, 'tests', 'cases'))
        program = build_bench(out)
        log = run_bench(program, out)
        lines = results_from_log(log, sections)
    except (CheckError, OSError) as error:
        print('FAIL %s' % error)
        print('check_latency: FAIL')
        return 1
    with open(results, 'w') as handle:
        handle.write('# latency in clk cycles from the tile\'s last beat at in_* to its first beat at eq_*\n')
        for line in lines:
            handle.write(line + '\n')
    for line in lines:
        print(line)
    return check_results(results)


if __name__ == '__main__':
    sys.exit(main())
