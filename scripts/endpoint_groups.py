#!/usr/bin/env python3
"""Worst setup slack by endpoint group, from an endpoint list of the flow (name and slack in ps per line)."""
import argparse
import re
import sys


def group_of(endpoint):
    register, _, pin = endpoint.rpartition("/")
    register = re.sub(r"\$_[A-Z0-9_]+_$", "", register)
    register = re.sub(r"g_lane\[\d+\]", "g_lane[*]", register)
    register = re.sub(r"\[\d+\]", "", register)
    return f"{register}/{pin}" if register else endpoint


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("endpoints", help="endpoint list, one 'name slack_ps' per line")
    parser.add_argument("--period-change-ps", type=float, default=0.0,
                        help="subtract this from every slack, to read a list at another period")
    parser.add_argument("--within-ps", type=float, default=100.0)
    args = parser.parse_args()

    groups = {}
    with open(args.endpoints) as endpoints:
        for number, line in enumerate(endpoints, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"{args.endpoints}:{number}: expected a name and a slack")
            slack = float(fields[1]) - args.period_change_ps
            worst, count = groups.get(group_of(fields[0]), (slack, 0))
            groups[group_of(fields[0])] = (min(worst, slack), count + 1)
    if not groups:
        sys.exit(f"{args.endpoints} lists no endpoint")

    print(f"{'slack ps':>9} {'endpoints':>9}  group")
    for name, (worst, count) in sorted(groups.items(), key=lambda item: item[1][0]):
        if worst <= args.within_ps:
            print(f"{worst:9.1f} {count:9d}  {name}")


if __name__ == "__main__":
    main()
