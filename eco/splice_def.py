#!/usr/bin/env python3
"""Splice the routes of the touched nets from the scratch session into the patched DEF.

Every other net keeps its entry of the patched DEF, word for word. The run fails if a
touched net is missing from either DEF, if the scratch DEF left one unrouted, or if the two
DEFs differ in their vias, rules or components.
"""
import argparse
import re
import sys


def sections(lines):
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)\s+\d+\s*;", line)
        if match:
            found[match.group(1)] = [index, None]
        match = re.match(r"^END (VIAS|NONDEFAULTRULES|COMPONENTS|PINS|SPECIALNETS|NETS)\b", line)
        if match:
            found[match.group(1)][1] = index
    return found


def net_entries(lines, start, end):
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        line = lines[index]
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match:
            current = match.group(1)
            entries[current] = []
            order.append(current)
        if current is not None:
            entries[current].append(line)
            if line.rstrip().endswith(";"):
                current = None
    return entries, order


def route_lines(entry):
    """The wiring statements of a net entry, each starting with its layer"""
    text = " ".join(line.strip() for line in entry)
    match = re.search(r"\+ ROUTED (.*?)(?=\+ (?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|FIXEDBUMP|FREQUENCY|ORIGINAL|PATTERN|ESTCAP|SHIELDNET|VPIN|SUBNET|XTALK)\b|;\s*$)", text)
    if not match:
        return []
    return [part.strip() for part in re.split(r"\bNEW\b", match.group(1)) if part.strip()]


def extend(entry, branch_entries, name, failures):
    """The base entry of an extended net with its branches' wires added as NEW statements"""
    added = []
    for branch in branch_entries:
        lines = route_lines(branch) if branch else []
        if not lines:
            failures.append(f"a branch of {name} has no route in the scratch DEF")
        added.extend(lines)
    text = "\n".join(entry)
    position = text.find("+ ROUTED")
    if position < 0:
        failures.append(f"{name} has no base route to extend")
        return entry
    end = re.search(r"\n\s*\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\b|\s*;\s*$", text[position:])
    cut = position + end.start()
    extra = "".join(f"\n      NEW {line}" for line in added)
    return (text[:cut] + extra + text[cut:]).split("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--markers", required=True, help="the router's violation report of the scratch session")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read().split("\n")
    routed = open(args.routed).read().split("\n")
    # Touched nets by class; an extended net keeps its entry and takes its branches' wires
    touched = {}
    for line in open(args.touched):
        words = line.split()
        if words:
            touched[words[0]] = words[1]
    branches = {}
    for line in open(args.branches):
        words = line.split()
        if words:
            branches.setdefault(words[1], []).append(words[0])
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    failures = []

    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS"):
        first, last = patched_sections[name]
        other_first, other_last = routed_sections[name]
        if patched[first:last + 1] != routed[other_first:other_last + 1]:
            failures.append(f"the {name} sections differ")

    start, end = patched_sections["NETS"]
    entries, order = net_entries(patched, start, end)
    routed_entries, _ = net_entries(routed, *routed_sections["NETS"])
    for name, kind in touched.items():
        if name not in entries:
            failures.append(f"{name} is not in the patched DEF")
        elif kind == "extended":
            if name not in branches:
                failures.append(f"{name} has no branch in the scratch DEF")
                continue
            entries[name] = extend(entries[name], [routed_entries.get(branch) for branch in branches[name]], name, failures)
        elif name not in routed_entries:
            failures.append(f"{name} is not in the scratch DEF")
        elif "ROUTED" not in " ".join(routed_entries[name]):
            failures.append(f"{name} has no route in the scratch DEF")
        else:
            entries[name] = routed_entries[name]

    # Router markers. One that touches a net routed here fails, unless it lies within one extended
    # net and its branches, which the router took for different nets. One between held wires and
    # obstructions alone is no change of the patch, and is only counted.
    family = {}
    for name, names in branches.items():
        for member in [name] + names:
            family[member] = name
    routed = {name for name, kind in touched.items() if kind != "extended"} | set(parent for parent in family if parent not in branches)
    held = 0
    text = open(args.markers).read()
    for marker in re.finditer(r"violation type: (\S+(?: \S+)?)\s+srcs: ([^\n]*)\s+bbox = ([^\n]*)", text):
        sources = [source.split(":", 1)[1] if source.startswith("net:") else source for source in marker.group(2).split()]
        if not any(source in routed for source in sources):
            held += 1
            continue
        owners = {family.get(source) for source in sources}
        if None in owners or len(owners) != 1:
            failures.append(f"router marker {marker.group(1)} of {marker.group(2).strip()} at {marker.group(3).strip()}")

    if failures:
        for failure in failures:
            print(f"splice_def: {failure}")
        print(f"splice_def FAIL: {len(failures)} failures")
        sys.exit(1)

    body = []
    for name in order:
        body.extend(entries[name])
    output = patched[:start + 1] + body + patched[end:]
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice_def PASS: {len(touched)} routes from {args.routed} in {args.out}; {held} router markers between held wires and obstructions alone")


if __name__ == "__main__":
    main()
