#!/usr/bin/env python3
"""Copy of a stitched netlist with one chain connection broken, for the scan shift check's failing cases."""

import re
import sys

INSTANCE = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+) +\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]+)\)")


def scan_flops(text):
    flops = []
    for match in INSTANCE.finditer(text):
        pins = {}
        spans = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = pin.group(2)
            spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
        if "SI" in pins and "QN" in pins:
            flops.append({"name": match.group(2).strip(), "pins": pins, "spans": spans})
    return flops


def chain_of(flops):
    """Chain of each flop, named by the flop at the chain's head."""
    by_output = {flop["pins"]["QN"]: flop for flop in flops}
    chain = {}
    for flop in flops:
        head = flop
        seen = set()
        while head["pins"]["SI"] in by_output and head["name"] not in seen:
            seen.add(head["name"])
            head = by_output[head["pins"]["SI"]]
        chain[flop["name"]] = head["name"]
    return chain


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("cut", "skip", "swap"):
        sys.exit("usage: break_chain.py cut|skip|swap NETLIST COPY")
    case, source, copy = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()

    flops = sorted(scan_flops(text), key=lambda flop: flop["name"])
    driven_by_flop = {flop["pins"]["QN"] for flop in flops}
    inner = [flop for flop in flops if flop["pins"]["SI"] in driven_by_flop]
    if len(inner) < 3:
        sys.exit(f"break_chain.py: {source} has {len(inner)} flops in mid-chain")

    # replacements as (start, end, text), applied from the end of the file
    edits = []
    first = inner[len(inner) // 3]
    # tie low, bypass the flop, or exchange with a flop a third further on
    if case == "cut":
        edits.append((*first["spans"]["SI"], "1'b0"))
    elif case == "skip":
        successors = [flop for flop in flops if flop["pins"]["SI"] == first["pins"]["QN"]]
        if len(successors) != 1:
            sys.exit(f"break_chain.py: {first['name']} feeds {len(successors)} scan inputs")
        edits.append((*successors[0]["spans"]["SI"], first["pins"]["SI"]))
    else:
        # the second flop must lie on another chain, or the swap only shortens one chain
        chain = chain_of(flops)
        others = [flop for flop in inner[2 * len(inner) // 3:] + inner
                  if chain[flop["name"]] != chain[first["name"]]]
        if not others:
            sys.exit(f"break_chain.py: {source} has one chain only")
        second = others[0]
        edits.append((*first["spans"]["SI"], second["pins"]["SI"]))
        edits.append((*second["spans"]["SI"], first["pins"]["SI"]))

    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"break_chain.py: {case} at {first['name']} in {copy}")


if __name__ == "__main__":
    main()
