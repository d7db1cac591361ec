#!/usr/bin/env python3
"""Compare the wire resistance of the nets of two SPEF files of one block.

Usage: compare_spef.py OLD.spef NEW.spef [--long PF] [--show N]

Each file may come from another extractor, so nets are matched by name
through each file's own name map. A net's resistance is the sum of its
resistors, and its capacitance the total on its *D_NET line. Nets whose
capacitance in the new file is at least --long pF (0.02 by default) count as
long. The report gives the count of nets in each file, the median and the
5th and 95th percentiles and the range of the ratio of new to old resistance, and of
capacitance, over the long nets, and the N nets of most capacitance (5 by
default) and the long net of median ratio, each with its capacitance and
both resistances. It exits 1 when a file has no nets or the files share
none.
"""
import argparse
import statistics
import sys


def read_spef(path):
    """Return {net: (capacitance, resistance, resistors)} of a SPEF file."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and key.startswith("*") and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
                continue
            if key == "*D_NET":
                section = None
                net = names.get(fields[1], fields[1])
                nets[net] = [float(fields[2]), 0.0, 0]
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP", "*END"):
                section = None
                if key == "*END":
                    net = None
            elif section == "res" and net is not None and len(fields) == 4:
                nets[net][1] += float(fields[3])
                nets[net][2] += 1
    return {name: tuple(values) for name, values in nets.items()}


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--long", type=float, default=0.02)
    parser.add_argument("--show", type=int, default=5)
    options = parser.parse_args()

    old = read_spef(options.old)
    new = read_spef(options.new)
    if not old or not new:
        print("compare-spef: a file has no nets")
        return 1
    shared = sorted(set(old) & set(new))
    if not shared:
        print("compare-spef: the files share no net")
        return 1
    print(f"compare-spef: {len(old)} nets in {options.old}, {len(new)} in {options.new}, {len(shared)} in both")
    print(f"compare-spef: total resistance {sum(v[1] for v in old.values()):.1f} ohm old, "
          f"{sum(v[1] for v in new.values()):.1f} ohm new")

    long_nets = [name for name in shared if new[name][0] >= options.long and old[name][1] > 0]
    if not long_nets:
        print(f"compare-spef: no net of {options.long} pF or more")
        return 1
    ratios = {name: new[name][1] / old[name][1] for name in long_nets}
    values = list(ratios.values())
    print(f"compare-spef: {len(long_nets)} nets of {options.long} pF or more, new over old resistance: "
          f"median {statistics.median(values):.3f}, 5th percentile {percentile(values, 0.05):.3f}, "
          f"95th percentile {percentile(values, 0.95):.3f}, range {min(values):.3f} to {max(values):.3f}")

    chosen = sorted(long_nets, key=lambda name: -new[name][0])[:options.show]
    median_net = sorted(long_nets, key=lambda name: ratios[name])[len(long_nets) // 2]
    caps = [new[name][0] / old[name][0] for name in long_nets if old[name][0] > 0]
    print(f"compare-spef: the same nets, new over old capacitance: median {statistics.median(caps):.3f}, "
          f"5th percentile {percentile(caps, 0.05):.3f}, 95th percentile {percentile(caps, 0.95):.3f}, "
          f"range {min(caps):.3f} to {max(caps):.3f}")
    print(f"{'net':48} {'C new pF':>9} {'R old':>9} {'R new':>9} {'new/old':>8}")
    for name in chosen + [median_net]:
        label = name if name != median_net or name in chosen else f"{name} (median)"
        print(f"{label:48} {new[name][0]:9.4f} {old[name][1]:9.1f} {new[name][1]:9.1f} {ratios[name]:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
