#!/usr/bin/env python3
"""Design description of the patched copy, for sign-off from the project's root.

Reads the copy's design.json and prints it with its RTL and testbench files
named inside the copy. Data folders stay at the root, since the patch leaves
the test cases as they are. With --base RTL files stay those of the root
(release 1.1), or with --rtl those of another copy, and --runs keeps only the
bench runs given, so that a new test can be run against the RTL that it was
written to catch. --bench-file adds a file of the copy's testbench, such as
a probe that sign-off's own bench does not take.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('design')
    parser.add_argument('copy')
    parser.add_argument('--base', action='store_true', help='RTL of the root, testbench of the copy')
    parser.add_argument('--rtl', help='copy whose RTL files are named, with the testbench of this copy')
    parser.add_argument('--runs', nargs='*', help='plusargs of the bench runs to keep')
    parser.add_argument('--bench-file', action='append', default=[], help='another testbench file of the copy')
    args = parser.parse_args()
    design = json.load(open(args.design))
    copy = args.copy.rstrip('/')

    def inside(name, kinds):
        return f'{copy}/{name}' if name.startswith(kinds) else name

    rtl = ('tb/',) if args.base or args.rtl else ('rtl/', 'tb/')
    design['files'] = [inside(name, rtl) for name in design['files']]
    design['inc'] = [inside(name, rtl) for name in design['inc']]
    if args.rtl:
        other = args.rtl.rstrip('/')
        design['files'] = [f'{other}/{name}' if name.startswith('rtl/') else name for name in design['files']]
        design['inc'] = [f'{other}/{name}' if name.startswith('rtl/') else name for name in design['inc']]
    design['bench']['files'] = [inside(name, ('tb/',)) for name in design['bench']['files']]
    design['bench']['inc'] = [inside(name, ('tb/',)) for name in design['bench']['inc']]
    design['bench']['files'] += [f'{copy}/{name}' for name in args.bench_file]
    if args.runs is not None:
        design['bench']['plusargs'] = args.runs
    print(json.dumps(design, indent=2))


if __name__ == '__main__':
    main()
