#!/usr/bin/env python3
# ==============================================================================
# eco_splice.py : copy a patch's routed nets into the bound DEF
# ==============================================================================

"""usage: eco_splice.py BOUND.def ROUTED.def TOUCHED.txt FREE.txt KEPT.txt OUT.def

Each net named in TOUCHED takes its entry from ROUTED, and so does every
net of FREE whose routed entry differs, since the router may move the
wires that it was not told to hold. A net of KEPT keeps its wires on Metal5
and above from BOUND beside its new ones, and a tap net (taps.txt beside
KEPT) keeps its whole entry from BOUND with the routed branches added.
Every other line of BOUND is kept as it is. A touched net missing from
either file fails.
"""

import os
import re
import sys
from collections import defaultdict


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


def high_line(line):
    """A routing statement on Metal5 or above, or a via up to it."""
    return re.search(r"(ROUTED|NEW) (Metal5|TopMetal\d)\b", line) is not None \
        or re.search(r"\) (Via4|TopVia\d)\w*", line) is not None


def kept_segment(line, boxes):
    """A Metal4 wire or patch statement that lies in a kept box."""
    patch = re.search(r"(ROUTED|NEW) Metal4 \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
    if patch and boxes:
        x, y, dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups()[1:])
        return any(bx1 <= x + dx1 and x + dx2 <= bx2 and by1 <= y + dy1 and y + dy2 <= by2
                   for bx1, by1, bx2, by2 in boxes)
    match = re.search(r"(ROUTED|NEW) Metal4 \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\*|-?\d+) (\*|-?\d+)(?: -?\d+)? \)\s*;?\s*$", line)
    if not match or not boxes:
        return False
    x1, y1 = int(match.group(2)), int(match.group(3))
    x2 = x1 if match.group(4) == "*" else int(match.group(4))
    y2 = y1 if match.group(5) == "*" else int(match.group(5))
    return any(bx1 <= min(x1, x2) and max(x1, x2) <= bx2 and by1 <= min(y1, y2) and max(y1, y2) <= by2
               for bx1, by1, bx2, by2 in boxes)


def main():
    bound_path, routed_path, touched_path, free_path, kept_path, out_path = sys.argv[1:7]
    kept = set(name for name in open(kept_path).read().split() if name)
    segments = defaultdict(list)
    segments_path = os.path.join(os.path.dirname(kept_path), "kept_segments.txt")
    if not os.path.exists(segments_path):
        sys.exit(f"FAIL: {segments_path}, the kept Metal4 stubs of the routing stage, is missing")
    for line in open(segments_path):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            sys.exit(f"FAIL: unread line in {segments_path}: {line.strip()}")
        segments[fields[0]].append(tuple(int(value) for value in fields[1:]))
    taps_path = os.path.join(os.path.dirname(kept_path), "taps.txt")
    if not os.path.exists(taps_path):
        sys.exit(f"FAIL: {taps_path}, the base nets that keep their wires, is missing")
    taps = set(line.split()[0].strip("{}") for line in open(taps_path) if line.strip())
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
        if name in taps:
            # The base entry with its wires, and the routed branches after them
            old_start, old_end = bound_entries[key]
            text = "\n".join(routed[start:end + 1])
            if "+ ROUTED" not in text:
                sys.exit(f"FAIL: no branch was routed to the new pins of net {name}")
            branch = ("NEW" + text.split("+ ROUTED", 1)[1]).rstrip().rstrip(";").rstrip().split("\n")
            entry = "\n".join(bound[old_start:old_end + 1]).rstrip()
            if "+ ROUTED" not in entry or not entry.endswith(";"):
                sys.exit(f"FAIL: base entry of tap net {name} has no wire or no end")
            lines = (entry[:-1].rstrip() + "\n      " + "\n".join(line.strip() for line in branch)).split("\n")
            lines = [line if index == 0 or line.startswith(" ") else "      " + line for index, line in enumerate(lines)]
            lines[-1] += " ;"
            replace[old_start] = (old_end, lines)
            continue
        lines = [re.sub(r"\s*\( PIN eco_keep_\d+ \)", "", line) for line in routed[start:end + 1]]
        if name in kept:
            old_start, old_end = bound_entries[key]
            high = [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line.rstrip(" ;"))
                    for line in bound[old_start:old_end + 1] if high_line(line) or kept_segment(line, segments[name])]
            if not high:
                sys.exit(f"FAIL: net {name} kept no wire above the patch's layers")
            last = lines[-1].rstrip()
            if not last.endswith(";"):
                sys.exit(f"FAIL: entry of net {name} does not end its statement")
            if "ROUTED" not in "".join(lines):
                high[0] = re.sub(r"^(\s*)NEW ", r"\1+ ROUTED ", high[0])
            lines = lines[:-1] + [last[:-1].rstrip()] + ["      " + line.strip() for line in high]
            lines[-1] += " ;"
        replace[bound_entries[key][0]] = (bound_entries[key][1], lines)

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
