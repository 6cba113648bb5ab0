#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py : copy a patch's routed nets into the bound DEF
# ==============================================================================

"""usage: eco_splice.py BOUND.def ROUTED.def TOUCHED.txt FREE.txt OUT.def

Each net named in TOUCHED takes its entry from ROUTED, and so does every
net of FREE whose routed entry differs, since the router may move the
wires that it was not told to hold. Every other line of BOUND is kept as it is. A
touched net missing from either file fails.
"""

import re
import sys


def net_entries(lines):
    """Start and end line of each entry in the NETS section, by net name."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        if re.match(r"^NETS\s", line):
            inside = True
            continue
        if re.match(r"^END NETS", line):
            break
        if not inside:
            continue
        match = re.match(r"^\s*-\s+(\S+)", line)
        if match and start is None:
            start = index
            name = match.group(1)
        if start is not None and line.rstrip().endswith(";"):
            entries[name] = (start, index)
            start = None
    return entries


def main():
    bound_path, routed_path, touched_path, free_path, out_path = sys.argv[1:6]
    free = set(name for name in open(free_path).read().split() if name)
    bound = open(bound_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    touched = [name for name in open(touched_path).read().split() if name]
    bound_entries = net_entries(bound)
    routed_entries = net_entries(routed)

    def def_name(name):
        return re.sub(r"([\[\]/])", r"\\\1", name)

    replace = {}
    for name in touched:
        key = name if name in bound_entries else def_name(name)
        if key not in bound_entries or key not in routed_entries:
            sys.exit(f"FAIL: net {name} is missing from the bound or the routed DEF")
        start, end = routed_entries[key]
        replace[bound_entries[key][0]] = (bound_entries[key][1], routed[start:end + 1])

    # Neighbours that the router was free to move and did
    moved = []
    for name in sorted(free):
        key = name if name in routed_entries else def_name(name)
        if key not in bound_entries or key not in routed_entries or bound_entries[key][0] in replace:
            continue
        start, end = routed_entries[key]
        old_start, old_end = bound_entries[key]
        if routed[start:end + 1] != bound[old_start:old_end + 1]:
            replace[old_start] = (old_end, routed[start:end + 1])
            moved.append(key)
    open(out_path + ".moved", "w").write("\n".join(moved) + "\n")
    out = []
    index = 0
    while index < len(bound):
        if index in replace:
            end, lines = replace[index]
            out.extend(lines)
            index = end + 1
            continue
        out.append(bound[index])
        index += 1
    open(out_path, "w").write("\n".join(out))
    print(f"eco splice: {len(replace)} nets taken from the routed DEF, {len(moved)} of them neighbours that it moved")


if __name__ == "__main__":
    main()
