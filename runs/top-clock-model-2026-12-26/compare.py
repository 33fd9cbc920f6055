#!/usr/bin/env python3
"""Compare clock arrivals under a wire model with sign-off's.

Probe of the run record top-clock-model-2026-12-26.rst. Each argument is a
file of clock_arrivals.tcl (register, early arrival at FF, late arrival at
SS, in ps); the first is sign-off's. For each model it prints, at each
corner, how much later than sign-off the model reads each register
relative to the mean of all registers, over the key registers of the
ingress (port_key, port_valid) and over all registers.
"""
import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"compare: {path}: unparsed line {line!r}")
            arrivals[fields[0]] = (float(fields[1]), float(fields[2]))
    if not arrivals:
        sys.exit(f"compare: {path}: no register")
    return arrivals


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: compare.py SIGNOFF MODEL...")
    signoff = load(sys.argv[1])
    for path in sys.argv[2:]:
        model = load(path)
        names = [name for name in model if name in signoff]
        keys = [name for name in names if "port_key" in name or "port_valid" in name]
        if not keys:
            sys.exit(f"compare: {path}: no key register")
        for index, corner in ((0, "FF early"), (1, "SS late")):
            mean_signoff = statistics.mean(signoff[name][index] for name in names)
            mean_model = statistics.mean(model[name][index] for name in names)
            def misread(name):
                return (model[name][index] - mean_model) - (signoff[name][index] - mean_signoff)
            key = [misread(name) for name in keys]
            every = [misread(name) for name in names]
            rms = (sum(value * value for value in every) / len(every)) ** 0.5
            print(f"{path}: {corner}: {len(names)} registers, mean {mean_model:.1f} ps "
                  f"(sign-off {mean_signoff:.1f}); key registers ({len(keys)}) "
                  f"{min(key):+.1f} to {max(key):+.1f} ps, mean {statistics.mean(key):+.1f}; "
                  f"all registers rms {rms:.1f}, {min(every):+.1f} to {max(every):+.1f} ps")


if __name__ == "__main__":
    main()
