"""Writes the parasitics of the nets that drive output ports, taken from a SPEF file, as a SPEF file of their own.

read_spef() is shared with flow/views_top.py."""

import re
import sys


def read_spef(source):
    """The header lines, the name map and each net's lines (from *D_NET to *END) of a SPEF file."""
    header, name_map, nets = [], {}, []
    section = "header"
    net_lines = []
    with open(source) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "net"
                net_lines = []
            if section == "header":
                header.append(line)
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    name_map[fields[0]] = fields[1]
            elif section == "net":
                net_lines.append(line)
                if line.startswith("*END"):
                    nets.append(net_lines)
                    section = "between"
    return header, name_map, nets


def main():
    source, target = sys.argv[1:3]
    header, name_map, all_nets = read_spef(source)
    nets = []
    for net_lines in all_nets:
        if any(re.match(r"\*P \S+ O\b", line) for line in net_lines):
            nets.extend(net_lines)
    if not nets:
        sys.exit(f"{source}: no net drives an output port")

    # Only the names that the kept nets use, coupling neighbours included
    used = set(re.findall(r"\*\d+", "".join(nets)))
    with open(target, "w") as spef:
        spef.writelines(header)
        spef.write("*NAME_MAP\n")
        for index, name in name_map.items():
            if index in used:
                spef.write(f"{index} {name}\n")
        spef.write("\n")
        spef.writelines(nets)
    print(f"{sum(line.startswith('*D_NET') for line in nets)} output nets written to {target}")


if __name__ == "__main__":
    main()
