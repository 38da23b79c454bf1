#!/usr/bin/env python3
import argparse
import sys

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from splice_def import net_entries, sections  # noqa: E402

SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="the DEF of the layout that the ECO started from")
    parser.add_argument("--eco", required=True, help="the spliced DEF of the ECO")
    parser.add_argument("--touched", required=True, help="the stage's list of touched nets, which may differ")
    args = parser.parse_args()

    base = open(args.base).read().split("\n")
    eco = open(args.eco).read().split("\n")
    touched = {line.split()[0] for line in open(args.touched) if line.strip()}
    base_sections = sections(base)
    eco_sections = sections(eco)
    failures = []

    # Via rules, cells, pins and the supply wiring, line for line
    for name in SECTIONS + ("NETS",):
        for label, found in (("base", base_sections), ("ECO", eco_sections)):
            if name not in found or found[name][1] is None:
                failures.append(f"the {label} DEF has no {name} section")
    if failures:
        report(failures)
    for name in SECTIONS:
        first, last = base_sections[name]
        other_first, other_last = eco_sections[name]
        if base[first:last + 1] != eco[other_first:other_last + 1]:
            failures.append(f"the {name} sections differ")

    # Every net but the touched ones: the same connections and the same wiring
    base_nets, _ = net_entries(base, *base_sections["NETS"])
    eco_nets, _ = net_entries(eco, *eco_sections["NETS"])
    for name in sorted(set(base_nets) | set(eco_nets)):
        if name in touched:
            continue
        if name not in eco_nets:
            failures.append(f"net {name} is missing from the ECO DEF")
        elif name not in base_nets:
            failures.append(f"net {name} is new in the ECO DEF but not touched")
        elif base_nets[name] != eco_nets[name]:
            failures.append(f"net {name} differs")
    if failures:
        report(failures)
    compared = len(set(base_nets) - touched)
    print(f"compare_def PASS: {', '.join(SECTIONS)} equal; {compared} of {len(base_nets)} nets equal in connections and wiring, "
          f"{len(touched)} touched nets left out")


def report(failures):
    for failure in failures[:20]:
        print(f"compare_def: {failure}")
    print(f"compare_def FAIL: {len(failures)} differences")
    sys.exit(1)


if __name__ == "__main__":
    main()
