#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import sys


def strip_ports(text, top, ports):
    """Turn the named output ports of module TOP into plain wires."""
    head = re.search(r'module\s+' + re.escape(top) + r'\s*\((.*?)\)\s*;', text, re.S)
    if not head:
        sys.exit(f"eqcheck_job: no module {top} in the netlist")
    names = [n.strip() for n in head.group(1).split(',')]
    missing = [p for p in ports if p not in names]
    if missing:
        sys.exit(f"eqcheck_job: the netlist's {top} has no port {', '.join(missing)}")
    kept = [n for n in names if n not in ports]
    text = text[:head.start(1)] + ', '.join(kept) + text[head.end(1):]
    for port in ports:
        decl = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
        text, count = decl.subn(lambda m: m.group(1) + 'wire' + m.group(2) + port + ';', text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def yaml_list(items):
    return '[' + ', '.join(f"'{i}'" for i in items) + ']'


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('--work', required=True)
    ap.add_argument('--netlist', required=True)
    ap.add_argument('--top', required=True)
    ap.add_argument('--template', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), 'eqcheck.job.in'))
    ap.add_argument('--stages', help='folder of gatesyn synthesize -stages (or write_hints)')
    ap.add_argument('--remove-port', action='append', default=[])
    ap.add_argument('--clock', action='append', default=[])
    ap.add_argument('--constant', action='append', default=[], help='NAME=0|1')
    ap.add_argument('--liberty', action='append', default=[])
    ap.add_argument('--golden-x', default='free', choices=['free', 'dont_care'])
    ap.add_argument('--threads', default='4')
    ap.add_argument('--budget', default='3600', help='budget_wall_s')
    args = ap.parse_args()

    work = os.path.realpath(args.work)
    inp = os.path.join(work, 'in')
    for name in ('ref.v', 'ref.v.boxes'):
        if not os.path.isfile(os.path.join(inp, name)):
            sys.exit(f"eqcheck_job: {inp}/{name} is missing: run gatesyn ref first")
    with open(args.netlist) as fh:
        text = fh.read()
    with open(os.path.join(inp, 'net.v'), 'w') as fh:
        fh.write(strip_ports(text, args.top, args.remove_port))
    hints = []
    if args.stages:
        dest = os.path.join(inp, 'stages')
        shutil.rmtree(dest, ignore_errors=True)
        shutil.copytree(os.path.realpath(args.stages), dest)
        hints = ['in/stages']
    constants = {}
    for item in args.constant:
        name, _, value = item.partition('=')
        constants[name] = value
    with open(args.template) as fh:
        job = fh.read()
    values = {
        '@TOP@': args.top,
        '@LIBERTY@': yaml_list(os.path.realpath(l) for l in args.liberty),
        '@GOLDEN_X@': args.golden_x,
        '@CLOCKS@': yaml_list(args.clock),
        '@CONSTANTS@': '{' + ', '.join(f'{k}: {v}' for k, v in constants.items()) + '}',
        '@HINTS@': yaml_list(hints),
        '@THREADS@': args.threads,
        '@BUDGET@': args.budget,
    }
    for key, value in values.items():
        job = job.replace(key, value)
    with open(os.path.join(work, 'job.yaml'), 'w') as fh:
        fh.write(job)
    print(f"eqcheck_job: {work}/job.yaml")


if __name__ == '__main__':
    main()
