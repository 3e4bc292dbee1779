#!/usr/bin/env python3
"""Reference netlist of a revision for sign-off's equiv check.

A revision's routed netlist is the start's routed netlist with the ECO
script's edits, so every module that the patch leaves alone keeps the
structure of the start's synthesis. The revision's own synthesis of the same
RTL can come out in another structure (Yosys numbers its cells across the
whole design, and the numbering steers later passes), and the equiv check
then has to prove two different structures equal: on eco1 its SAT solver
left six compactor registers undecided.

This script writes the revision's synthesized netlist with each module that
the patch leaves alone taken from the start's reference netlist instead.
A module is taken from the start only when all of the following hold, and
the script says for each module which source it used and why:

- its RTL module is not one of the changed modules (the RTL files whose
  content differs between the start's tree and the revision's) and is not
  new in the revision;
- the start's netlist has a module of the same name with the same header
  and the same port declarations;
- its instance statement in the RTL of its parent module is the same text in
  both trees, so it gets the same parameters and the same constants.

Every other module, and the top, come from the revision's synthesis. The
output is a synthesized netlist of the revision's RTL: each module of it is
a synthesis of the same RTL with the same instantiation.

Usage: eco_equiv_netlist.py --new NEW.v --start START.v --new-rtl DIR
       --start-rtl DIR --changed "a b" --out OUT.v
"""
import argparse
import re
import sys

MODULE = re.compile(r'^module\s+(\S+)\s*\(', re.M)


def split_modules(text):
    """Return (preamble, [(name, block)]) where each block holds the module's
    attribute lines and its text up to and including endmodule."""
    lines = text.splitlines(keepends=True)
    modules = []
    pending = []
    preamble = []
    current = None
    for line in lines:
        if current is None:
            if line.startswith('module '):
                match = MODULE.match(line)
                if not match:
                    sys.exit(f'eco_equiv_netlist: unparsed module line: {line.strip()}')
                current = [match.group(1), pending + [line]]
                pending = []
            elif line.startswith('(*'):
                pending.append(line)
            elif line.strip() == '' and pending:
                pending.append(line)
            else:
                if pending:
                    sys.exit(f'eco_equiv_netlist: attribute lines before {line.strip()!r}')
                preamble.append(line)
        else:
            current[1].append(line)
            if line.startswith('endmodule'):
                modules.append((current[0], ''.join(current[1])))
                current = None
    if current is not None or pending:
        sys.exit('eco_equiv_netlist: netlist ends inside a module')
    return ''.join(preamble), modules


def interface(block):
    """The module's header and its port declarations."""
    header = block[block.index('module '):block.index(';') + 1]
    ports = sorted(line.strip() for line in block.splitlines()
                   if re.match(r'\s*(input|output|inout)\b', line))
    return header, ports


def rtl_module(name):
    return name.lstrip('\\').split('$')[0]


def instance_path(name):
    parts = name.lstrip('\\').split('$', 1)
    return parts[1] if len(parts) > 1 else None


def statement(rtl_dir, parent, child, inst):
    """The instance statement of inst (of module child) in the parent's RTL."""
    path = f'{rtl_dir}/{parent}.sv'
    try:
        text = open(path).read()
    except OSError:
        return None
    text = re.sub(r'//[^\n]*', '', text)
    pattern = re.compile(r'\b' + re.escape(child) + r'\b\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?'
                         + re.escape(inst) + r'\s*(\[[^\]]*\]\s*)?\(')
    found = [m.start() for m in pattern.finditer(text)]
    if len(found) != 1:
        return None
    end = text.index(');', found[0])
    return ' '.join(text[found[0]:end + 2].split())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--new', required=True)
    parser.add_argument('--start', required=True)
    parser.add_argument('--new-rtl', required=True)
    parser.add_argument('--start-rtl', required=True)
    parser.add_argument('--changed', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    changed = set(args.changed.split())
    preamble, new_modules = split_modules(open(args.new).read())
    _, start_modules = split_modules(open(args.start).read())
    start = dict(start_modules)
    if not new_modules or not start_modules:
        sys.exit('eco_equiv_netlist: a netlist has no module')
    start_rtl = {rtl_module(name) for name, _ in start_modules}

    # Instance path of each module, to find its parent module
    paths = {}
    for name, _ in new_modules:
        path = instance_path(name)
        if path is not None:
            paths[path] = rtl_module(name)

    out = [preamble]
    taken = 0
    for name, block in new_modules:
        module = rtl_module(name)
        path = instance_path(name)
        reason = None
        if path is None:
            reason = 'the top'
        elif module in changed:
            reason = 'its RTL changed'
        elif module not in start_rtl:
            reason = 'new in the revision'
        elif name not in start:
            reason = 'no module of that name in the start'
        elif interface(block) != interface(start[name]):
            reason = 'its ports differ from the start'
        else:
            parts = path.split('.')
            parent = parts[0]
            for cut in range(len(parts) - 1, 0, -1):
                prefix = '.'.join(parts[:cut])
                if prefix in paths:
                    parent = paths[prefix]
                    break
            inst = re.sub(r'\[\d+\]$', '', parts[-1])
            old = statement(args.start_rtl, parent, module, inst)
            new = statement(args.new_rtl, parent, module, inst)
            if old is None or new is None:
                reason = f'its instance statement in {parent} was not found once in both trees'
            elif old != new:
                reason = f'its instance statement in {parent} changed'
        if reason is None:
            out.append(start[name])
            taken += 1
            print(f'eco_equiv_netlist: {name} from the start')
        else:
            out.append(block)
            print(f'eco_equiv_netlist: {name} from the revision\'s synthesis ({reason})')
    with open(args.out, 'w') as handle:
        handle.write(''.join(out))
    print(f'eco_equiv_netlist: {taken} of {len(new_modules)} modules from the start, written to {args.out}')


if __name__ == '__main__':
    main()
