#!/usr/bin/env python3
"""Gates near the cumulative antenna limit in OpenROAD's verbose report.

Reads the report that `check_antennas -verbose -report_file FILE` writes
and prints one line for each gate pin whose cumulative area ratio on some
metal layer, where no diffusion is joined at that layer (the required
ratio is the technology LEF's plain cumulative limit, not the larger
figure that a joined driver or diode gives), is above FRACTION of that
limit:

    INSTANCE PIN LAYER RATIO

the highest such layer's ratio for each pin, sorted by ratio. The last
line, on standard error, counts the pins read and the pins printed.

  antenna_near.py REPORT --limit 200 --fraction 0.9

A report that cannot be read, one without a single pin entry, or a
cumulative-ratio line without its required-ratio line ends with exit 1.
"""
import argparse
import re
import sys

PIN = re.compile(r"^\s*Pin:\s+(\S+)\s+\((\S+)\)\s*$")
LAYER = re.compile(r"^\s*Layer:\s+(\S+)\s*$")
CUMULATIVE = re.compile(r"^\s*Cumulative area ratio:\s+(-?[\d.]+)\s*$")
REQUIRED = re.compile(r"^\s*Required ratio:\s+(-?[\d.]+)\s+\((Gate|Side|Cumulative) (area|side area)\)")


def near_pins(lines, limit, fraction):
    """{(instance, pin): (layer, ratio)} for pins over fraction of limit,
    and the number of pin entries read."""
    found = {}
    pins = 0
    pin = layer = None
    pending = None
    for number, line in enumerate(lines, 1):
        if pending is not None:
            match = REQUIRED.match(line)
            if not match:
                raise ValueError(f"line {number}: no required ratio after a cumulative ratio")
            kind = f"{match.group(2)} {match.group(3)}"
            required = float(match.group(1))
            if kind == "Cumulative area" and abs(required - limit) < 1e-6 and pending > fraction * limit:
                if pin is None or layer is None:
                    raise ValueError(f"line {number}: a ratio outside a pin and layer entry")
                best = found.get(pin)
                if best is None or pending > best[1]:
                    found[pin] = (layer, pending)
            pending = None
            continue
        match = PIN.match(line)
        if match:
            name = match.group(1)
            if "/" not in name:
                raise ValueError(f"line {number}: pin {name} has no instance")
            instance, _, mterm = name.rpartition("/")
            pin = (instance, mterm)
            layer = None
            pins += 1
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = CUMULATIVE.match(line)
        if match:
            pending = float(match.group(1))
    if pending is not None:
        raise ValueError("the report ends after a cumulative ratio")
    return found, pins


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, required=True)
    parser.add_argument("--fraction", type=float, required=True)
    args = parser.parse_args(argv)
    if not 0 < args.fraction <= 1:
        print(f"antenna_near: fraction {args.fraction} is not in (0, 1]", file=sys.stderr)
        return 1
    try:
        with open(args.report) as handle:
            found, pins = near_pins(handle, args.limit, args.fraction)
    except (OSError, ValueError) as error:
        print(f"antenna_near: {error}", file=sys.stderr)
        return 1
    if pins == 0:
        print(f"antenna_near: no pin entry in {args.report}", file=sys.stderr)
        return 1
    for (instance, mterm), (layer, ratio) in sorted(found.items(), key=lambda item: -item[1][1]):
        print(f"{instance} {mterm} {layer} {ratio:.2f}")
    print(f"antenna_near: {pins} pin entries read, {len(found)} over {args.fraction:g} of {args.limit:g}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
