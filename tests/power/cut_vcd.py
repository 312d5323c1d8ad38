#!/usr/bin/env python3
"""Cut a VCD to a window: header and changes up to the end, closed by a timestamp at the end."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: cut_vcd.py VCD START_NS END_NS OUT")
    source, start_text, end_text, target = sys.argv[1:]

    scale = None
    first = None
    last = None
    changes = 0
    closed = False
    header = []
    with open(source, "rb") as vcd:
        for line in vcd:
            header.append(line)
            match = re.search(rb"\$timescale\s+(\d+)\s*(ps|ns|fs)", line)
            if match:
                scale = int(match.group(1)) * {b"fs": 1e-6, b"ps": 1e-3, b"ns": 1.0}[match.group(2)]
            if line.startswith(b"$enddefinitions"):
                break
        if scale is None:
            sys.exit(f"cut_vcd: {source} has no timescale")
        start = round(float(start_text) / scale)
        end = round(float(end_text) / scale)
        if end <= start:
            sys.exit(f"cut_vcd: window {start_text} to {end_text} ns is empty")

        with open(target, "wb") as out:
            out.writelines(header)
            for line in vcd:
                if line.startswith(b"#"):
                    time = int(line[1:])
                    if first is None:
                        first = time
                        if first != start:
                            sys.exit(f"cut_vcd: the dump opens at {first * scale} ns, not at {start_text} ns")
                    if time > end:
                        closed = True
                        break
                    last = time
                elif first is not None and line.strip():
                    changes += 1
                out.write(line)
            if not closed:
                sys.exit(f"cut_vcd: {source} ends before the window closes at {end_text} ns")
            if last != end:
                out.write(b"#%d\n" % end)
    print(f"cut_vcd: {changes} changes from {start * scale:.3f} to {end * scale:.3f} ns")


if __name__ == "__main__":
    main()
