#!/usr/bin/env python3
"""Core lists for make, taken from the CPUs that this process may run on.

The layout runs on the first eight allowed CPUs (all of them where there are
fewer), whatever their number; its thread count is fixed in the Makefile and
does not follow the CPU count. A sign-off beside a layout takes the CPUs left
over, or shares all of them where fewer than two are left (the hand-off views
take the same list); the last sign-off takes every allowed CPU.

usage: cores.py ROLE    ROLE: flow side side-jobs last last-jobs
Prints a list for taskset -c (for example 0-7 or 8-14) or a job count.
"""
import os
import sys

LAYOUT_CPUS = 8


def ranges(cpus):
    """'0-7,9' style list of sorted CPU numbers."""
    cpus = sorted(cpus)
    if not cpus:
        raise ValueError("empty CPU list")
    parts = []
    start = prev = cpus[0]
    for cpu in cpus[1:]:
        if cpu == prev + 1:
            prev = cpu
            continue
        parts.append(f"{start}-{prev}" if prev > start else f"{start}")
        start = prev = cpu
    parts.append(f"{start}-{prev}" if prev > start else f"{start}")
    return ",".join(parts)


def plan(allowed):
    """Core lists and job counts for a set of allowed CPU numbers."""
    cpus = sorted(allowed)
    if not cpus:
        raise ValueError("no allowed CPU")
    flow = cpus[:LAYOUT_CPUS]
    rest = cpus[LAYOUT_CPUS:]
    side = rest if len(rest) >= 2 else cpus
    return {
        "flow": ranges(flow),
        "side": ranges(side),
        "side-jobs": str(len(side)),
        "last": ranges(cpus),
        "last-jobs": str(max(1, len(cpus) - 1)),
    }


def main(argv):
    if len(argv) != 2:
        print(__doc__, file=sys.stderr)
        return 2
    table = plan(os.sched_getaffinity(0))
    if argv[1] not in table:
        print(f"cores.py: unknown role {argv[1]}", file=sys.stderr)
        return 2
    print(table[argv[1]])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
