#!/usr/bin/env python3
"""Chain positions of the flops that the scan capture test loads and checks, from the stitcher's reports."""

import argparse
import re
import sys

RANGE = re.compile(r"^(.*)\[(\d+):(\d+)\]$")
BRACES = re.compile(r"\{([^{}]*)\}")


def fail(message):
    sys.exit(f"capture_map.py: {message}")


def read_chains(path, prefix, offset, flops, lengths):
    # "chain N scan_in[N] scan_out[N] LENGTH flops ..." heads each chain, "N POSITION NAME" a flop
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "chain" and len(fields) >= 5:
                lengths[offset + int(fields[1])] = int(fields[4])
            elif len(fields) == 3 and fields[0].isdigit() and fields[1].isdigit():
                # the netlist name without escapes and without the cell type that synthesis appends
                name = prefix + fields[2].replace("\\", "").split("$")[0]
                if name in seen:
                    flops[name] = None
                else:
                    flops[name] = (offset + int(fields[0]), int(fields[1]))
                seen.add(name)
            else:
                fail(f"{path}:{number}: unexpected line: {line.strip()}")
    if not seen:
        fail(f"{path} lists no flops")


def expand_braces(line, where):
    # every {a..b} or {a,b,c} in a line steps together
    groups = []
    for match in BRACES.finditer(line):
        text = match.group(1)
        if ".." in text:
            first, last = (int(value) for value in text.split(".."))
            step = 1 if last >= first else -1
            groups.append([str(value) for value in range(first, last + step, step)])
        else:
            groups.append([value.strip() for value in text.split(",")])
    if not groups:
        return [line]
    if len({len(group) for group in groups}) != 1:
        fail(f"{where}: brace groups of different lengths")
    lines = []
    for index in range(len(groups[0])):
        values = iter(group[index] for group in groups)
        lines.append(BRACES.sub(lambda match: next(values), line))
    return lines


def bits(name):
    match = RANGE.match(name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    if high < low:
        fail(f"range {name} runs downwards")
    return [f"{base}[{index}]" for index in range(low, high + 1)]


def locate(name, flops, where):
    if name not in flops:
        fail(f"{where}: {name} is not a scan flop in the chain reports")
    if flops[name] is None:
        fail(f"{where}: {name} names more than one scan flop")
    return flops[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.txt")
    parser.add_argument("--spec", action="append", default=[], help="capture list of the level")
    parser.add_argument("--instance", action="append", default=[], nargs=4,
                        metavar=("NAME", "FIRST_CHAIN", "CHAINS", "SPEC"),
                        help="a hardened block: its chains from FIRST_CHAIN on and its own capture list")
    arguments = parser.parse_args()

    flops = {}
    lengths = {}
    read_chains(arguments.chains, "", 0, flops, lengths)
    specs = [(path, "") for path in arguments.spec]
    for name, first, chains, spec in arguments.instance:
        read_chains(chains, name + ".", int(first), flops, lengths)
        specs.append((spec, name + "."))

    loads = {}
    checks = {}
    for path, prefix in specs:
        with open(path) as handle:
            for number, raw in enumerate(handle, 1):
                text = raw.split("#")[0].strip()
                if not text:
                    continue
                for line in expand_braces(text, f"{path}:{number}"):
                    where = f"{path}:{number}"
                    fields = line.split()
                    if len(fields) != 3 or fields[0] not in ("load", "expect"):
                        fail(f"{where}: expected 'load FLOPS VALUE' or 'expect FLOPS SOURCE': {line}")
                    kind, target, source = fields
                    targets = [prefix + bit for bit in bits(target)]
                    # a number, or ~number for its complement across the flops
                    if re.fullmatch(r"~?(0x[0-9a-fA-F_]+|0b[01_]+|\d+)", source):
                        value = int(source.lstrip("~"), 0)
                        if value >> len(targets):
                            fail(f"{where}: {source} is wider than {target}")
                        if source.startswith("~"):
                            value = ~value & ((1 << len(targets)) - 1)
                        sources = [(value >> index) & 1 for index in range(len(targets))]
                    elif kind == "load":
                        fail(f"{where}: a load takes a number")
                    else:
                        sources = [prefix + bit for bit in bits(source)]
                        if len(sources) != len(targets):
                            fail(f"{where}: {target} and {source} differ in width")
                    for flop, origin in zip(targets, sources):
                        place = locate(flop, flops, where)
                        if kind == "load":
                            if loads.get(place, origin) != origin:
                                fail(f"{where}: {flop} is loaded with both values")
                            loads[place] = origin
                            continue
                        if place in checks:
                            fail(f"{where}: {flop} is checked twice")
                        if isinstance(origin, int):
                            checks[place] = ("constant", str(origin), flop, "")
                        else:
                            source_place = locate(origin, flops, where)
                            checks[place] = ("copy", "%d %d" % source_place, flop, origin)

    if not checks:
        fail("no flop is checked")
    with open(arguments.output, "w") as handle:
        for chain in sorted(lengths):
            handle.write(f"length {chain} {lengths[chain]}\n")
        for (chain, position), value in sorted(loads.items()):
            handle.write(f"load {chain} {position} {value}\n")
        for (chain, position), (kind, argument, flop, origin) in sorted(checks.items()):
            handle.write(f"{kind} {chain} {position} {argument} {flop} {origin}".rstrip() + "\n")
    copies = sum(1 for check in checks.values() if check[0] == "copy")
    print(f"capture_map.py: {len(loads)} flops loaded, {len(checks)} checked ({copies} copies) in {arguments.output}")


if __name__ == "__main__":
    main()
