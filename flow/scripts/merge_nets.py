#!/usr/bin/env python3
"""Replace nets of a SPEF or route guide file by the same nets from another file of the design."""

import sys


# Each format as a function from a line to the net that it starts (or None), and the end of a net
def spef_start(line, previous):
    return line.split()[1] if line.startswith("*D_NET ") else None


def guide_start(line, previous):
    # A guide file is a net name on a line of its own, then its boxes between "(" and ")"
    return previous.strip() if line.strip() == "(" else None


FORMATS = {
    "spef": (spef_start, lambda line: line.startswith("*END")),
    "guide": (guide_start, lambda line: line.strip() == ")"),
}


def read_nets(path, start, end):
    nets = {}
    name = None
    previous = ""
    with open(path) as source:
        for line in source:
            if name is None:
                name = start(line, previous)
                if name is not None:
                    nets[name] = [previous, line] if start is guide_start else [line]
            else:
                nets[name].append(line)
                if end(line):
                    name = None
            previous = line
    return nets


def main():
    if len(sys.argv) != 5 or sys.argv[1] not in FORMATS:
        sys.exit("usage: merge_nets.py spef|guide BASE REPLACEMENT OUTPUT")
    kind, base, replacement, output = sys.argv[1:]
    start, end = FORMATS[kind]
    nets = read_nets(replacement, start, end)
    base_nets = read_nets(base, start, end) if kind == "guide" else None
    replaced = set()

    with open(output, "w") as target:
        if kind == "guide":
            for name, lines in base_nets.items():
                target.writelines(nets.get(name, lines))
                replaced.update([name] if name in nets else [])
        else:
            skipping = False
            with open(base) as source:
                for line in source:
                    if skipping:
                        skipping = not end(line)
                        continue
                    name = start(line, "")
                    if name in nets:
                        target.writelines(nets[name])
                        replaced.add(name)
                        skipping = True
                        continue
                    target.write(line)

    missing = sorted(set(nets) - replaced)
    if missing:
        sys.exit(f"merge_nets.py: {len(missing)} nets of {replacement} are not in {base}, first {missing[0]}")
    print(f"merge_nets.py: {len(replaced)} nets of {base} replaced from {replacement}")


if __name__ == "__main__":
    main()
