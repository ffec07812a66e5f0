#!/usr/bin/env python3
"""Copy of a stitched netlist with the D input of one scan flop tied off, for the scan capture check's failing case."""

import sys

from break_chain import scan_flops


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_capture.py CASE NETLIST COPY")
    case, source, copy = sys.argv[1:]
    with open(case) as handle:
        lines = [line.split() for line in handle if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0]) != 2 or lines[0][1] not in ("1'b0", "1'b1"):
        sys.exit(f"break_capture.py: {case} must hold one line: FLOP 1'b0|1'b1")
    flop, value = lines[0]
    with open(source) as handle:
        text = handle.read()

    # report names lose the escapes and the cell type that synthesis appends
    matches = [candidate for candidate in scan_flops(text)
               if candidate["name"].lstrip("\\").split("$")[0] == flop]
    if len(matches) != 1:
        sys.exit(f"break_capture.py: {len(matches)} scan flops named {flop} in {source}")
    start, end = matches[0]["spans"]["D"]
    text = text[:start] + value + text[end:]
    with open(copy, "w") as handle:
        handle.write(text)
    print(f"break_capture.py: D of {matches[0]['name']} tied to {value} in {copy}")


if __name__ == "__main__":
    main()
