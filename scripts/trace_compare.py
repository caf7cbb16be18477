#!/usr/bin/env python3
"""Port values of fde at every clock edge of every bench run, compared between two RTL trees."""

import argparse
import json
import os
import re
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TRACE_FILE = 'tb/fde_tb_trace.sv'
SIDES = ('reference', 'candidate')

KIT = Path(os.environ.get('PDK_ROOT', '/opt/pdk')) / 'ihp-sg13g2/libs.ref'
MODELS = [
    KIT / 'sg13g2_stdcell/verilog/sg13g2_udp.v',
    KIT / 'sg13g2_stdcell/verilog/sg13g2_stdcell.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v',
    KIT / 'sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v',
]


class Failure(Exception):
    pass


# Runs of the bench and of the extra benches

def load_runs(design, config, added, left_out):
    bench = design['bench']
    groups = [dict(bench, plusargs=list(bench['plusargs']) + added)]
    for group in config.get('extra_bench', []):
        if group['top'] in left_out:
            print(f'trace-compare: runs of {group["top"]} left out, {left_out[group["top"]]}')
        else:
            groups.append(group)
    benches = {}
    runs = []
    for group in groups:
        if group.get('timescale', '1ns/1ps') != '1ns/1ps' or group.get('defines'):
            raise Failure(f'bench {group["top"]}: only a timescale of 1ns/1ps and no defines are supported')
        for plusargs in group['plusargs']:
            words = []
            seed = 1
            random_start = False
            # Sign-off's seed and random start come as its simulator's plusargs, and
            # the simulator here takes them as options of the build and the run.
            for word in plusargs.split():
                if word.startswith('+verilator+seed+'):
                    seed = int(word.split('+')[-1])
                elif word == '+verilator+rand+reset+2':
                    random_start = True
                elif word.startswith('+verilator+'):
                    raise Failure(f'{plusargs}: no counterpart for {word}')
                else:
                    words.append(word)
            key = (group['top'], tuple(group['files']), random_start)
            if key not in benches:
                benches[key] = {'name': f'bench{len(benches)}', 'top': group['top'], 'files': group['files'],
                                'random_start': random_start}
            name = ','.join(word.lstrip('+') for word in plusargs.split())
            runs.append({'name': name, 'plusargs': words, 'seed': seed, 'bench': benches[key]['name']})
    names = [run['name'] for run in runs]
    repeated = sorted({name for name in names if names.count(name) > 1})
    if repeated:
        raise Failure(f'runs named twice: {", ".join(repeated)}')
    return list(benches.values()), runs


def rtl_files(rtl_dir):
    own = rtl_dir.parent / 'design.json'
    source = own if own.exists() else ROOT / 'design.json'
    files = []
    for name in json.loads(source.read_text())['files']:
        if not name.startswith('rtl/'):
            raise Failure(f'{source}: {name} lies outside rtl/')
        path = rtl_dir / name[len('rtl/'):]
        if not path.exists():
            raise Failure(f'{path}: missing')
        files.append(path)
    return files, source


# Outputs by clock, from the interface specification's port table and the RTL

def interface_outputs():
    text = (ROOT / 'doc/interface.rst').read_text()
    parts = text.split('\nPorts\n-----\n', 1)
    if len(parts) != 2:
        raise Failure('doc/interface.rst: no Ports section')
    rows = []
    for line in parts[1].split('\nRegisters\n', 1)[0].splitlines():
        if line.startswith('   * - '):
            rows.append([line[len('   * - '):].strip()])
        elif line.startswith('     -') and rows:
            rows[-1].append(line[len('     -'):].strip())
    outputs = {}
    for row in rows[1:]:
        if len(row) < 4:
            raise Failure(f'doc/interface.rst: port row without a clock: {row}')
        names = [name.strip() for name in row[0].split(',')]
        directions = [word.strip() for word in row[1].split(',')]
        for position, name in enumerate(names):
            direction = directions[position] if len(directions) == len(names) else directions[0]
            if direction == 'out':
                outputs[name] = row[3]
    if not outputs:
        raise Failure('doc/interface.rst: no output in the port table')
    return outputs


def rtl_outputs(rtl_dir):
    text = (rtl_dir / 'fde.sv').read_text()
    header = re.search(r'\bmodule\s+fde\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);', text, re.S)
    if not header:
        raise Failure(f'{rtl_dir}/fde.sv: no port list of fde')
    ports = re.sub(r'//[^\n]*', '', header.group(1))
    return set(re.findall(r'\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?(\w+)', ports))


def check_header(header, outputs, rtl_sets):
    traced = {}
    for group, (clock, ports) in header.items():
        if group != 'test':
            traced.update({port: clock for port in ports})
    problems = []
    for side, ports in rtl_sets.items():
        for port in sorted(ports - set(traced)):
            problems.append(f'output {port} of the {side} RTL is not traced')
    for port, clock in sorted(outputs.items()):
        if port not in traced:
            problems.append(f'output {port} of the interface specification is not traced')
        elif traced[port] != clock:
            problems.append(f'{port} is traced on {traced[port]}, the interface specification puts it on {clock}')
    return problems


# Builds and runs on the team's simulator

def simulator():
    return os.environ.get('BENCH_SIM', str(ROOT / 'tools/bench_sim.sh'))


def build(side, rtl_dir, bench, folder):
    files, _ = rtl_files(rtl_dir)
    missing = [str(path) for path in MODELS if not path.exists()]
    if missing:
        raise Failure(f'kit models missing: {" ".join(missing)}')
    target = folder / side / bench['name']
    target.mkdir(parents=True, exist_ok=True)
    options = ['--random-start=fde'] if bench['random_start'] else []
    sources = [*MODELS, *files, *[ROOT / name for name in bench['files']], ROOT / TRACE_FILE]
    command = [simulator(), str(target), bench['top'], *options, *map(str, sources)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, env=dict(os.environ, SIM_THREADS='1'))
    if result.returncode != 0 or not (target / 'sim').exists():
        raise Failure(f'{side} {bench["name"]} does not build: {result.stdout.strip()[-300:]}, see {target}/build.log')


def run_files(side, run, folder):
    base = folder / side / 'runs' / run['name']
    return {kind: base.with_name(f'{base.name}.{kind}') for kind in ('log', 'messages', 'trace', 'status')}


def simulate(side, run, folder, period, timeout):
    files = run_files(side, run, folder)
    files['log'].parent.mkdir(parents=True, exist_ok=True)
    for path in files.values():
        path.unlink(missing_ok=True)
    command = [str(folder / side / run['bench'] / 'sim'), f'--seed={run["seed"]}', *run['plusargs'],
               f'+period_ns={period}', f'+trace_file={files["trace"]}']
    start = time.time()
    with open(files['log'], 'w') as out, open(files['messages'], 'w') as messages:
        process = subprocess.Popen(command, cwd=ROOT, stdout=out, stderr=messages)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = 'timeout'
    files['status'].write_text(f'{status} {time.time() - start:.1f}\n')
    return collect(side, run, folder)


def collect(side, run, folder):
    files = run_files(side, run, folder)
    status, seconds = 'not-run', 0.0
    if files['status'].exists():
        fields = files['status'].read_text().split()
        status = int(fields[0]) if fields[0].lstrip('-').isdigit() else fields[0]
        seconds = float(fields[1])
    return {**files, 'status': status, 'seconds': seconds, 'verdict': verdict(files, status)}


def verdict(files, status):
    if status == 'timeout':
        return 'time-out'
    if status == 'not-run' or not files['log'].exists():
        return 'not run'
    lines = files['log'].read_text(errors='replace').splitlines()
    if files['messages'].exists():
        lines += files['messages'].read_text(errors='replace').splitlines()
    if any('BENCH FAIL' in line for line in lines):
        return 'BENCH FAIL'
    if any(line.startswith('%Error') or 'Assertion failed' in line for line in lines):
        return 'error'
    if status != 0:
        return f'exit {status}'
    # a closing report of the simulator starts with "- " and follows the verdict
    bench_lines = [line.rstrip() for line in files['log'].read_text(errors='replace').splitlines()
                   if line.strip() and not line.startswith('- ')]
    last = bench_lines[-1] if bench_lines else ''
    if last != 'BENCH PASS':
        return f'last line "{last[:60]}"'
    return 'BENCH PASS'


# Traces

def read_trace(path):
    if not path.exists():
        raise Failure(f'{path}: missing')
    header = {}
    records = {}
    ends = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                raise Failure(f'{path}:{number}: empty line')
            if fields[0] == 'ports' and len(fields) >= 3:
                header[fields[1]] = (fields[2], fields[3:])
                records[fields[1]] = []
            elif fields[0] == 'end' and len(fields) == 5 and fields[1] in header:
                ends[fields[1]] = (int(fields[2]), int(fields[3]), fields[4])
            elif fields[0] in header and len(fields) == 4 + len(header[fields[0]][1]) and fields[2] in ('r', 'f'):
                # rising edge n is 2n, the falling edge after it 2n + 1
                edge = 2 * int(fields[1]) + (fields[2] == 'f')
                records[fields[0]].append((edge, fields[3], fields[4:]))
            else:
                raise Failure(f'{path}:{number}: unparsed line: {line.strip()[:80]}')
    if not header:
        raise Failure(f'{path}: empty')
    return header, records, ends


def edge_text(clock, edge):
    if edge % 2 == 0:
        return f'{clock} rising edge {edge // 2}'
    return f'{clock} falling edge after rising edge {edge // 2}'


def unknown(value):
    return any(character in 'xXzZ' for character in value)


def compare_group(ports, reference_records, candidate_records, last_edge, show):
    """Differences of one group, as (edge, time, port, reference, candidate, edges held)."""
    found = []
    differing_edges = 0
    port_edges = {}
    unknown_edges = {}
    records = (reference_records, candidate_records)
    position = [0, 0]
    values = [None, None]

    def next_edge():
        return min(side[index][0] if index < len(side) else last_edge + 1 for side, index in zip(records, position))

    while position[0] < len(records[0]) or position[1] < len(records[1]):
        edge = next_edge()
        times = []
        for side in (0, 1):
            if position[side] < len(records[side]) and records[side][position[side]][0] == edge:
                _, moment, values[side] = records[side][position[side]]
                times.append(moment)
                position[side] += 1
        held = max(1, next_edge() - edge)
        if len(times) == 2 and times[0] != times[1]:
            found.append((edge, times[0], '(edge time)', times[0], times[1], 1))
        if values[0] is None or values[1] is None:
            found.append((edge, times[0], '(first record)', ' '.join(values[0] or ['none']),
                          ' '.join(values[1] or ['none']), held))
            differing_edges += held
            port_edges['(first record)'] = port_edges.get('(first record)', 0) + held
            continue
        differ = False
        for port, reference, candidate in zip(ports, values[0], values[1]):
            if reference != candidate:
                differ = True
                port_edges[port] = port_edges.get(port, 0) + held
                if len(found) < show:
                    found.append((edge, times[0], port, reference, candidate, held))
            elif unknown(reference):
                first, count = unknown_edges.get(port, (times[0], 0))
                unknown_edges[port] = (first, count + held)
        differing_edges += held if differ else 0
    return found, differing_edges, port_edges, unknown_edges


def compare_run(result, show):
    header, reference_records, reference_ends = read_trace(result['reference']['trace'])
    candidate_header, candidate_records, candidate_ends = read_trace(result['candidate']['trace'])
    if header != candidate_header:
        raise Failure('the two traces name other ports')
    problems = []
    edges = []
    differences = []
    unknowns = {}
    differing_edges = 0
    ports_differing = {}
    counts = {}
    cut_groups = {}
    for group, (clock, ports) in header.items():
        cut = [side for side, ends in zip(SIDES, (reference_ends, candidate_ends)) if group not in ends]
        if cut:
            for side in cut:
                cut_groups.setdefault(side, []).append(group)
            last_edge = max([0] + [records[group][-1][0] for records in (reference_records, candidate_records)
                                   if records[group]])
        else:
            ours, theirs = reference_ends[group], candidate_ends[group]
            if ours != theirs:
                problems.append(f'{group} lengths differ: reference {ours[0]} rising and {ours[1]} falling edges to '
                                f'{ours[2]} ns, candidate {theirs[0]} and {theirs[1]} to {theirs[2]} ns')
            last_edge = 2 * max(ours[0], theirs[0]) + 1
            edges.append(f'{group} {ours[0]}')
        if len(reference_records[group]) != len(candidate_records[group]):
            counts[f'{group} records'] = (len(reference_records[group]), len(candidate_records[group]))
        found, count, port_edges, unknown_here = compare_group(ports, reference_records[group],
                                                               candidate_records[group], last_edge, show)
        differences += [(group, clock, *item) for item in found]
        differing_edges += count
        ports_differing.update({f'{group}.{port}': edges for port, edges in port_edges.items()})
        unknowns.update({f'{group}.{port}': item for port, item in unknown_here.items()})
    problems = [f'{side} trace has no end record of {" ".join(groups)}, so the run was cut off'
                for side, groups in cut_groups.items()] + problems
    differences = sorted(differences, key=lambda item: float(item[3]))[:show]
    return {'header': header, 'edges': edges, 'differences': differences, 'differing_edges': differing_edges,
            'ports_differing': ports_differing, 'counts': counts,
            'problems': problems, 'unknown': unknowns,
            'records': sum(len(records) for records in reference_records.values())}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--reference', required=True, type=Path, help='RTL folder of the reference')
    parser.add_argument('--candidate', default=ROOT / 'rtl', type=Path, help='RTL folder of the candidate')
    parser.add_argument('--build', default=ROOT / 'build/trace', type=Path)
    parser.add_argument('--config', default=ROOT / 'signoff/fde_2_1.toml', type=Path,
                        help='sign-off configuration whose extra benches also run')
    parser.add_argument('--add-run', action='append', default=[], help='plusargs of another run of the bench')
    parser.add_argument('--only', nargs='*', help='names of the runs to keep')
    parser.add_argument('--leave-out', action='append', default=[], metavar='TOP=REASON',
                        help='an extra bench whose runs are not compared, with the reason')
    parser.add_argument('--threads', type=int, default=4, help='runs at once, one CPU each')
    parser.add_argument('--show', type=int, default=8, help='differences listed per run')
    parser.add_argument('--timeout', type=int, default=1800, help='seconds a run may take')
    parser.add_argument('--compare-only', action='store_true', help='compare the traces of the last runs again')
    parser.add_argument('--listed', type=Path, help='differences explained from the specification: run, port, reason; '
                        'the port may also be "GROUP records" for a different number of records of a group, or '
                        '"reference verdict" for a reference run that fails')
    args = parser.parse_args()
    start = time.time()
    folder = args.build.resolve()
    rtl = {'reference': args.reference.resolve(), 'candidate': args.candidate.resolve()}

    try:
        listed = {}
        if args.listed:
            for number, line in enumerate(args.listed.read_text().splitlines(), 1):
                if not line.strip() or line.startswith('#'):
                    continue
                fields = line.split('\t')
                if len(fields) != 3 or not all(field.strip() for field in fields):
                    raise Failure(f'{args.listed}:{number}: not a run, a port and a reason between tabs')
                listed[(fields[0].strip(), fields[1].strip())] = fields[2].strip()
        left_out = {}
        for item in args.leave_out:
            top, _, reason = item.partition('=')
            if not top or not reason.strip():
                raise Failure(f'--leave-out {item}: not a bench and a reason')
            left_out[top] = reason.strip()
        design = json.loads((ROOT / 'design.json').read_text())
        config = tomllib.loads(args.config.read_text())
        tops = {design['bench']['top']} | {group['top'] for group in config.get('extra_bench', [])}
        unknown = sorted(set(left_out) - tops)
        if unknown:
            raise Failure(f'--leave-out names no bench of the configuration: {" ".join(unknown)}')
        benches, runs = load_runs(design, config, args.add_run, left_out)
        names = {run['name'] for run in runs}
        strays = sorted({name for name, _ in listed} - names)
        if strays:
            raise Failure(f'{args.listed} lists runs that are not run: {" ".join(strays)}')
        if args.only:
            missing = sorted(set(args.only) - {run['name'] for run in runs})
            if missing:
                raise Failure(f'no run named {" ".join(missing)}')
            runs = [run for run in runs if run['name'] in args.only]
        period = design['clocks'][0]['period_ns']
        outputs = interface_outputs()
        rtl_sets = {side: rtl_outputs(rtl[side]) for side in SIDES}
        for side in SIDES:
            print(f'trace-compare: {side} RTL {rtl[side]}, files as {rtl_files(rtl[side])[1]} lists them')
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f'fail: {error}')
        return 1

    # Builds and runs, the longest known first
    results = {run['name']: {} for run in runs}
    if args.compare_only:
        for run in runs:
            results[run['name']] = {side: collect(side, run, folder) for side in SIDES}
    else:
        try:
            for side in SIDES:
                for bench in benches:
                    build(side, rtl[side], bench, folder)
        except Failure as error:
            print(f'fail: {error}')
            return 1
        # The simulator compiles each run on several threads, so the runs are
        # held to as many CPUs as they get threads.
        allowed = sorted(os.sched_getaffinity(0))
        os.sched_setaffinity(0, allowed[-args.threads:])
        timing_file = folder / 'run_seconds.json'
        known = json.loads(timing_file.read_text()) if timing_file.exists() else {}
        order = sorted(runs, key=lambda run: -known.get(run['name'], 1e9))
        lock = threading.Lock()

        def one(side, run):
            result = simulate(side, run, folder, period, args.timeout)
            with lock:
                results[run['name']][side] = result

        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            for item in [pool.submit(one, side, run) for run in order for side in SIDES]:
                item.result()
        known.update({name: max(result[side]['seconds'] for side in SIDES) for name, result in results.items()})
        timing_file.write_text(json.dumps(known, indent=1) + '\n')

    # Comparison
    failed = 0
    checked = False
    for run in runs:
        result = results[run['name']]
        sides = ', '.join(f'{side} {result[side]["verdict"]} in {result[side]["seconds"]:.0f} s' for side in SIDES)
        listed_here = {port: reason for (name, port), reason in listed.items() if name == run['name']}
        problems = [f'{side} run: {result[side]["verdict"]}, see {result[side]["log"]}'
                    for side in SIDES if result[side]['verdict'] != 'BENCH PASS'
                    and not (side == 'reference' and result[side]['verdict'] == 'BENCH FAIL'
                             and 'reference verdict' in listed_here)]
        if 'reference verdict' in listed_here:
            if result['reference']['verdict'] == 'BENCH FAIL':
                print(f'listed: {run["name"]} reference run fails, {listed_here["reference verdict"]}')
            else:
                problems.append(f'listed reference failure did not occur: take it out of {args.listed}')
        try:
            compared = compare_run(result, args.show)
        except (Failure, OSError, ValueError) as error:
            compared = None
            problems.append(str(error))
        if compared:
            if not checked:
                problems += check_header(compared['header'], outputs, rtl_sets)
                checked = True
            problems += compared['problems']
            for group, clock, edge, moment, port, reference, candidate, held in compared['differences']:
                print(f'difference: {run["name"]} at {moment} ns, {edge_text(clock, edge)}, {port}: '
                      f'reference {reference}, candidate {candidate}, for {held} edge{"s" if held > 1 else ""}')
            unlisted = {port: edges for port, edges in compared['ports_differing'].items() if port not in listed_here}
            for key, (ours, theirs) in sorted(compared['counts'].items()):
                if key in listed_here:
                    print(f'listed: {run["name"]} {key} differ in number, reference {ours}, candidate {theirs}, '
                          f'{listed_here[key]}')
                else:
                    problems.append(f'{key} differ in number: reference {ours}, candidate {theirs}')
            for port, reason in sorted(listed_here.items()):
                if port == 'reference verdict':
                    continue
                if port.endswith(' records'):
                    if port not in compared['counts']:
                        problems.append(f'listed difference of {port} did not occur: take it out of {args.listed}')
                    continue
                edges = compared['ports_differing'].get(port, 0)
                if edges:
                    print(f'listed: {run["name"]} {port} differs on {edges} edges, {reason}')
                else:
                    problems.append(f'listed difference of {port} did not occur: take it out of {args.listed}')
            if unlisted:
                problems.append(f'{sum(unlisted.values())} edges with differing values at '
                                f'{", ".join(sorted(unlisted))}')
            spans = {}
            for port, (first, held) in sorted(compared['unknown'].items()):
                spans.setdefault((first, held), []).append(port)
            for (first, held), ports in sorted(spans.items(), key=lambda item: float(item[0][0])):
                print(f'unknown: {run["name"]} on both sides from {first} ns for {held} edge{"s" if held > 1 else ""}, '
                      f'not compared there: {" ".join(ports)}')
        state = 'DIFFERS' if problems else 'equal'
        if not problems and compared and (compared['ports_differing'] or compared['counts']):
            state = 'equal but for listed differences'
        figures = 'no traces'
        if compared:
            figures = f'edges {" ".join(compared["edges"]) or "not counted"}, {compared["records"]} records'
        print(f'run {run["name"]}: {state}; {sides}; {figures}')
        for problem in problems:
            print(f'  fail: {problem}')
        failed += bool(problems)

    print(f'trace-compare: {len(runs) - failed} passed, {failed} failed in {time.time() - start:.0f} s '
          f'on {args.threads} threads')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
