#!/usr/bin/env python3
"""Splice the routes of an ECO's changed nets into the patched block's DEF."""

import re
import sys


def read_nets(lines):
    """Return the NETS section's bounds and its entries by net name."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip().startswith("- "):
            raise SystemExit(f"splice: unexpected line {index + 1} in NETS: {line.strip()[:80]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = line.split()[1]
        entries[name] = (first, index + 1)
        order.append(name)
        index += 1
    return start, end, entries, order


def connections(lines, bounds):
    text = " ".join(lines[bounds[0]:bounds[1]])
    text = text.split("+ ROUTED")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def main():
    patched_path, routed_path, changed_path, out_path = sys.argv[1:5]
    patched = open(patched_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    changed = [name for name in open(changed_path).read().split() if name]

    _, _, patched_entries, _ = read_nets(patched)
    _, _, routed_entries, routed_order = read_nets(routed)

    # Every changed net, and only those, comes back routed
    missing = [name for name in changed if name not in routed_entries]
    extra = [name for name in routed_order if name not in changed]
    if missing or extra:
        raise SystemExit(f"splice: {len(missing)} changed nets missing from the routes, "
                         f"{len(extra)} other nets in them: {(missing + extra)[:5]}")
    for name in changed:
        if name not in patched_entries:
            raise SystemExit(f"splice: {name} is not in the patched DEF")
        if connections(patched, patched_entries[name]) != connections(routed, routed_entries[name]):
            raise SystemExit(f"splice: {name} connects other pins in the routes")

    # Replace the entries from the end, so earlier bounds stay valid
    replaced = 0
    for name in sorted(changed, key=lambda n: patched_entries[n][0], reverse=True):
        first, last = patched_entries[name]
        source_first, source_last = routed_entries[name]
        patched[first:last] = routed[source_first:source_last]
        replaced += 1
    open(out_path, "w").write("\n".join(patched))
    print(f"splice: {replaced} routed nets spliced into {out_path}")


if __name__ == "__main__":
    main()
