#!/usr/bin/env python3
"""Compares the RTL's grant trace with the model's, cycle by cycle, outside reset."""

import sys


def read_model(path):
    trace = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[1] == "reset":
                continue
            if len(fields) != 14:
                sys.exit("grants: unparsed model line %r" % line)
            trace[int(fields[0])] = [field if field == "-" else field.split(":", 1)[1] for field in fields[1:]]
    return trace


def main():
    model_path, rtl_path, name = sys.argv[1:4]
    model = read_model(model_path)
    compared = 0
    mismatches = []
    with open(rtl_path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 14:
                sys.exit("grants: unparsed RTL line %r" % line)
            cycle = int(fields[0])
            if cycle not in model:
                continue
            compared += 1
            if fields[1:] != model[cycle]:
                mismatches.append(cycle)
    if compared != len(model):
        print("FAIL grants %s: the RTL trace covers %d of the model's %d cycles" % (name, compared, len(model)))
        return 1
    if mismatches:
        print("FAIL grants %s: %d of %d cycles differ, first in cycle %d" % (name, len(mismatches), compared, mismatches[0]))
        return 1
    print("PASS grants %s: %d cycles, every SRAM grant as the model's" % (name, compared))
    return 0


if __name__ == "__main__":
    sys.exit(main())
