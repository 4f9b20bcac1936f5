#!/usr/bin/env python3
"""Rows a cycle of the RTL on the throughput workloads, each checked against the model."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import throughput_cases as tc

MODEL_FILES = ['model/rf_model.py', 'model/gen_cases.py', 'model/throughput_cases.py']


def model_stamp():
    digest = hashlib.sha256()
    for name in MODEL_FILES:
        with open(os.path.join(ROOT, name), 'rb') as source:
            digest.update(source.read())
    return digest.hexdigest()


def generate(name, folder, stamp, row_width, bad_beat):
    """Files of one workload, reused while the model and its name are unchanged."""
    workload = next(w for w in tc.workloads() if w.name == name)
    stamp_file = os.path.join(folder, 'stamp')
    figures_file = os.path.join(folder, 'figures')
    key = '%s %s' % (stamp, workload.name)
    if row_width is None and bad_beat is None and os.path.exists(figures_file):
        with open(stamp_file) as text:
            if text.read() == key:
                with open(figures_file) as text:
                    return json.load(text)
    figures = tc.generate(workload, folder, row_width, bad_beat)
    with open(figures_file, 'w') as text:
        json.dump(figures, text)
    with open(stamp_file, 'w') as text:
        text.write(key)
    return figures


def simulate(command, files, folder, seed):
    log = os.path.join(folder, 'sim_%d.log' % seed)
    arguments = shlex.split(command) + files + ['--top', 'rf_throughput_tb', '+dir=' + folder, '+seed=%d' % seed]
    with open(log, 'w') as out:
        status = subprocess.call(arguments, stdout=out, stderr=subprocess.STDOUT, cwd=ROOT)
    with open(log) as text:
        lines = text.read().splitlines()
    failure = next((line for line in lines if 'BENCH FAIL' in line), None)
    figure = next((line for line in lines if line.startswith('WINDOW ')), None)
    passed = status == 0 and failure is None and figure is not None and 'BENCH PASS' in lines
    if not passed:
        return None, failure or 'simulator exit %d, no BENCH PASS (%s)' % (status, log)
    rows, cycles = map(int, re.findall(r'\d+', figure))
    pages = [int(line.split()[2]) for line in lines if line.startswith('PAGE ')]
    return (rows, cycles, pages), None


def alignment(workload):
    if workload.gap is None:
        return '1 to %d, by page' % tc.GAP_LIMIT
    return '%d' % workload.gap


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--sim', required=True, help='simulator command, before the files')
    parser.add_argument('--out', required=True)
    parser.add_argument('-j', '--jobs', type=int, default=4)
    parser.add_argument('--seeds', type=int, default=3, help='simulations of each workload, at other clock phases')
    parser.add_argument('--only', nargs='*', help='workload names')
    parser.add_argument('--fault', choices=('rows', 'result'),
                        help='twelve-gap1 with 14-bit rows, or with one expected beat changed')
    parser.add_argument('files', nargs='+')
    args = parser.parse_args()
    start = time.time()

    workloads = tc.workloads()
    if args.fault:
        workloads = [w for w in workloads if w.name == 'twelve-gap1']
    elif args.only:
        workloads = [w for w in workloads if w.name in args.only]
    row_width = 14 if args.fault == 'rows' else None
    bad_beat = 5000 if args.fault == 'result' else None
    out = os.path.abspath(args.out)
    if args.fault:
        out = os.path.join(out, 'fault_' + args.fault)
    stamp = model_stamp()

    # Workload files, then the simulations
    figures = {}
    failures = []
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        jobs = {w.name: pool.submit(generate, w.name, os.path.join(out, w.name), stamp, row_width, bad_beat)
                for w in workloads}
        for w in workloads:
            try:
                figures[w.name] = jobs[w.name].result()
            except ValueError as error:
                failures.append('REFUSED %s' % error)
    generated = time.time()
    results = {}
    seeds = args.seeds if not args.fault else 1
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        jobs = {(w.name, seed): pool.submit(simulate, args.sim, args.files, os.path.join(out, w.name), seed)
                for w in workloads if w.name in figures
                for seed in range(w.seed, w.seed + 1000 * seeds, 1000)}
        for (name, seed), job in jobs.items():
            result, failure = job.result()
            if failure:
                failures.append('FAIL %s: %s' % (name, failure))
            else:
                results.setdefault(name, []).append(result)

    # Table
    commit = subprocess.run(['git', 'describe', '--always', '--dirty', '--abbrev=12'], cwd=ROOT,
                            capture_output=True, text=True).stdout.strip() or 'unknown'
    lines = ['commit %s' % commit,
             'simulator %s' % args.sim,
             'window: first result beat of page %d to that of page %d of the %d-page chunk'
             % (tc.WINDOW_FIRST, tc.WINDOW_END, tc.LONG_PAGES),
             '',
             'rows a cycle: the least over %d seeds, and the greatest' % seeds,
             '',
             '%-22s %-20s %-18s %6s %8s %7s %8s %10s %7s' % ('workload', 'mix, bits a row', 'offset 0 after header',
                                                            'bits', 'rows', 'cycles', 'slowest', 'rows/cycle', 'most')]
    worst = {}
    for w in workloads:
        if len(results.get(w.name, [])) != seeds:
            continue
        rows, cycles, pages = max(results[w.name], key=lambda result: result[1])
        rate = rows / cycles
        most = max(result[0] / result[1] for result in results[w.name])
        window = pages[1 + tc.WINDOW_FIRST:2 + tc.WINDOW_END]
        slowest = max(b - a for a, b in zip(window, window[1:]))
        lines.append('%-22s %-20s %-18s %6.2f %8d %7d %8d %10.3f %7.3f' % (
            w.name, w.mix, alignment(w), figures[w.name]['bits_a_row'], rows, cycles, slowest, rate, most))
        if w.mix not in worst or rate < worst[w.mix][0]:
            worst[w.mix] = (rate, w.name)
    lines.append('')
    for mix, (rate, name) in worst.items():
        lines.append('WORST %-22s %.3f rows a cycle (%s)' % (mix, rate, name))
    twelve = [value for mix, value in worst.items() if mix == '12']
    mixes = [value for mix, value in worst.items() if mix != '12']
    for label, values in (('12 bits a row', twelve), ('mixes', mixes)):
        if values:
            lines.append('WORST OF %s: %.3f rows a cycle (%s)' % ((label,) + min(values)))
    lines.extend(failures)
    measured = sum(1 for w in workloads if len(results.get(w.name, [])) == seeds)
    lines.append('%d workloads, %d measured at %d seeds, %d failed; %.0f s (files %.0f s)'
                 % (len(workloads), measured, seeds, len(failures), time.time() - start, generated - start))
    text = '\n'.join(lines)
    print(text)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, 'summary.txt'), 'w') as summary:
        summary.write(text + '\n')
    print('THROUGHPUT %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
