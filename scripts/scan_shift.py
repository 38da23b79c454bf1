#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\S+)\s*\(", re.M)
# Plain flops join a chain only through a multiplexer of spare gates, after a metal-only change
PLAIN_FLOP = re.compile(r"^\s*(DFFHQN\w+)\s+(\\\S+|\S+)\s*\(", re.M)


def read_chains(path):
    chains = {}
    outputs = {}
    for line in open(path):
        if not line.strip():
            continue
        chain, position, name, inverted = line.rstrip("\n").split("\t")
        chain = int(chain)
        if name.startswith("scan_out"):
            outputs[chain] = (int(position), int(inverted))
        else:
            chains.setdefault(chain, []).append((int(position), name, int(inverted)))
    for chain, flops in chains.items():
        flops.sort()
        if [flop[0] for flop in flops] != list(range(len(flops))):
            sys.exit(f"scan_shift: chain {chain} of {path} has gaps")
        if outputs.get(chain, (None,))[0] != len(flops):
            sys.exit(f"scan_shift: chain {chain} of {path} does not end at its scan_out")
    return chains, outputs


def netlist_flops(path):
    text = open(path).read()
    scan = {name.lstrip("\\") for _, name in SCAN_FLOP.findall(text)}
    plain = {name.lstrip("\\") for _, name in PLAIN_FLOP.findall(text)}
    return scan, plain


def write_chain_list(path, chains, outputs, top):
    count = len(chains)
    longest = max(len(flops) for flops in chains.values())
    lengths = ", ".join(str(len(chains[chain])) for chain in range(count))
    inverted = ", ".join(str(outputs[chain][1]) for chain in range(count))
    flop_inverted = []
    for chain in range(count):
        bits = "".join(str(flop[2]) for flop in reversed(chains[chain]))
        flop_inverted.append(f"{longest}'b{bits.rjust(longest, '0')}")
    with open(path, "w") as out:
        out.write("package scan_chain_list;\n")
        out.write(f"  localparam int CHAIN_COUNT = {count};\n")
        out.write(f"  localparam int LONGEST = {longest};\n")
        out.write(f"  localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
        out.write(f"  localparam bit OUT_INVERTED [CHAIN_COUNT] = '{{{inverted}}};\n")
        out.write("  localparam bit [LONGEST-1:0] FLOP_INVERTED [CHAIN_COUNT] = '{\n    ")
        out.write(",\n    ".join(flop_inverted))
        out.write("\n  };\nendpackage\n\n")
        out.write("module scan_chain_probes;\n")
        out.write("  wire flop_qn [scan_chain_list::CHAIN_COUNT][scan_chain_list::LONGEST];\n\n")
        for chain in range(count):
            for position, name, _ in chains[chain]:
                out.write(f"  assign flop_qn[{chain}][{position}] = {top}.dut.\\{name} .QN;\n")
        out.write("endmodule\n")


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain list from scan_chains.tcl")
    parser.add_argument("--models", nargs="+", required=True, help="cell and SRAM models")
    parser.add_argument("--bench", default="tests/scan_shift_tb.sv")
    parser.add_argument("--top", default="scan_shift_tb")
    parser.add_argument("--simulator", required=True, help="command that runs a file list given last")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.netlist, args.chains, args.bench] + args.models:
        if not os.path.isfile(path):
            sys.exit(f"scan_shift: {path} is missing")
    os.makedirs(args.out, exist_ok=True)

    # CHAIN LIST AGAINST NETLIST
    chains, outputs = read_chains(args.chains)
    listed = {flop[1] for flops in chains.values() for flop in flops}
    present, plain = netlist_flops(args.netlist)
    missing = sorted(listed - present - plain)
    unlisted = sorted(present - listed)
    for name in missing[:10]:
        print(f"scan_shift: {name} is listed but not in the netlist")
    for name in unlisted[:10]:
        print(f"scan_shift: {name} is in the netlist but in no chain")
    if missing or unlisted:
        sys.exit(f"SCAN FAIL {len(missing)} listed flops missing, {len(unlisted)} scan flops unlisted")

    # SIMULATION
    chain_list = os.path.join(args.out, "scan_chain_list.sv")
    write_chain_list(chain_list, chains, outputs, args.top)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in [args.netlist] + args.models + [chain_list, args.bench]))
        out.write("\n")
    log_path = os.path.join(args.out, "scan_shift.log")
    command = shlex.split(args.simulator) + [file_list]
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start

    # REPORT
    log_text = open(log_path).read()
    names = {(chain, flop[0]): flop[1] for chain, flops in chains.items() for flop in flops}
    report = []
    for line in log_text.splitlines():
        if line.startswith("CHAIN") or line.startswith("BALANCE"):
            report.append(line)
        verdict = re.search(r"SCAN (PASS|FAIL).*", line)
        if verdict:
            report.append(verdict.group(0))
        match = re.match(r"FLOP chain (\d+) position (\d+)", line)
        if match:
            report.append(f"{line} ({names.get((int(match.group(1)), int(match.group(2))), '?')})")
    passed = status == 0 and any(line.startswith("SCAN PASS") for line in report)
    if not passed and not any(line.startswith("SCAN") for line in report):
        report.extend(log_text.splitlines()[-15:])
        report.append(f"SCAN FAIL the simulation ended with status {status}")
    report.append(f"{args.netlist}: {len(listed)} flops, simulated in {seconds:.0f} s")
    with open(os.path.join(args.out, "report.txt"), "w") as out:
        out.write("\n".join(report) + "\n")
    print("\n".join(report))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
