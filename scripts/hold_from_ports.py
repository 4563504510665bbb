#!/usr/bin/env python3
"""List the hold endpoints whose worst path starts at the named ports, from sign-off's timing facts.

usage: hold_from_ports.py SIGNOFF_OUT MODE PORT[:PREFIX,...] ...

For each corner folder under SIGNOFF_OUT/timing/MODE, reads sta.tsv, where sign-off writes one
'slack' line per endpoint with that endpoint's worst path and its startpoint, and prints the
endpoints whose worst hold path starts at PORT, worst first. With PREFIX, only endpoints whose
name starts with one of the prefixes are listed. An endpoint whose worst hold path starts
elsewhere is not listed, though a path from PORT may reach it. The script stops on a missing
folder or file, on a line it cannot read, and on a file with no hold slack.
"""
import os
import sys


def read(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                sys.exit(f"hold_from_ports: {path} line {number}: cannot read '{line.strip()}'")
            side, role, _, slack, endpoint, startpoint = fields[1:]
            try:
                value = float(slack)
            except ValueError:
                sys.exit(f"hold_from_ports: {path} line {number}: slack '{slack}' is not a number")
            if side == "min":
                rows.append((role, value, endpoint, startpoint))
    if not rows:
        sys.exit(f"hold_from_ports: {path} has no hold slack")
    return rows


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__.strip().splitlines()[2])
    out, mode, wanted = sys.argv[1], sys.argv[2], sys.argv[3:]
    folder = os.path.join(out, "timing", mode)
    if not os.path.isdir(folder):
        sys.exit(f"hold_from_ports: {folder} not found")
    corners = sorted(os.listdir(folder))
    if not corners:
        sys.exit(f"hold_from_ports: {folder} holds no corner")
    ports = []
    for item in wanted:
        port, _, prefixes = item.partition(":")
        ports.append((port, [p for p in prefixes.split(",") if p]))
    for corner in corners:
        path = os.path.join(folder, corner, "sta.tsv")
        if not os.path.isfile(path):
            sys.exit(f"hold_from_ports: {path} not found")
        rows = read(path)
        print(f"{mode} {corner}: {len(rows)} hold endpoints")
        for port, prefixes in ports:
            found = sorted((value, role, endpoint) for role, value, endpoint, start in rows
                           if start == port and (not prefixes or endpoint.startswith(tuple(prefixes))))
            where = f" into {' '.join(prefixes)}" if prefixes else ""
            print(f"  from {port}{where}: {len(found)} endpoints")
            for value, role, endpoint in found[:6]:
                print(f"    {value * 1000:8.1f} ps  {role}  {endpoint}")
            if len(found) > 6:
                print(f"    ... {len(found) - 6} more, the best at {found[-1][0] * 1000:.1f} ps")


if __name__ == "__main__":
    main()
