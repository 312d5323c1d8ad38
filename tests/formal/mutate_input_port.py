#!/usr/bin/env python3
"""Writes a copy of rtl/input_port.sv, named input_port_mutant, with one bit of the normal VC's owed count
held at 0 where the owed_base mux reads it (pin B of 'link_up_q ? owed_q : free_count')."""

import argparse
import pathlib
import sys

MODULE = "module input_port ("
OWED_BASE = "    assign owed_base = link_up_q ? owed_q : free_count;"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=str(pathlib.Path(__file__).resolve().parents[2] / "rtl" / "input_port.sv"))
    parser.add_argument("--bit", type=int, required=True, choices=(0, 1, 2))
    parser.add_argument("output")
    args = parser.parse_args()

    text = pathlib.Path(args.rtl).read_text()
    for pattern in (MODULE, OWED_BASE):
        if text.count(pattern) != 1:
            sys.exit("%s: expected exactly one '%s'" % (args.rtl, pattern.strip()))

    keep = 0b111 & ~(1 << args.bit)
    text = text.replace(MODULE, "module input_port_mutant (")
    text = text.replace(OWED_BASE, "    assign owed_base = link_up_q ? (owed_q & ((v == 0) ? 3'b%s : 3'b111)) : free_count;"
                        % format(keep, "03b"))

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text(text)


if __name__ == "__main__":
    main()
