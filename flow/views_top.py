"""A small top around the block, for timing the hand-off views as a chip would: its netlist, and the comparison of
the model's slack with the flat block's at each port.

The top has a register on every port that the model times: a launching register on each input and a capturing
register on each output, on the clock that the model relates the port to. Its clocks reach the block's clock pins
and its own registers through ports of their own, so that both see the same ideal edge. Inputs that the model does
not time come from top ports of the same name.

  python3 flow/views_top.py netlist BLOCK_NETLIST MODEL_LIB TOP_NETLIST
  python3 flow/views_top.py spef BLOCK_SPEF TOP_NETLIST TOP_SPEF
  python3 flow/views_top.py compare CHECK_DIR --optimism-ps PS --pessimism-ps PS
"""

import argparse
import pathlib
import re
import sys

from views_spef import read_spef

TOP = "evaporite_top"
BLOCK = "evaporite"
INSTANCE = "u_block"
FLOP = "DFFHQNx1_ASAP7_75t_R"
CLOCK_PORTS = {"clk": "clk_block", "ring_clk": "ring_clk_block"}
TOP_CLOCK_PORTS = {"clk": "clk_top", "ring_clk": "ring_clk_top"}
CORNERS = {"slow": "ss", "fast": "ff"}
# Which side of timing each check of the model stands for
CHECKS = {"setup_rising": "max", "hold_rising": "min", "rising_edge": None}


def block_ports(netlist):
    """Ports of the block's module in declaration order: name, direction and width (msb, lsb) or None."""
    ports = []
    with open(netlist) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("wire") or line.startswith("endmodule"):
                break
            match = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$", line)
            if match:
                direction, msb, lsb, name = match.groups()
                ports.append((name, direction, None if msb is None else (int(msb), int(lsb))))
    if not ports:
        raise ValueError(f"{netlist}: no port declarations of module {BLOCK}")
    return ports


def model_arcs(lib):
    """Timing types of the model's arcs per pin: {pin: {(related clock, timing type)}}."""
    arcs = {}
    pin = related = None
    with open(lib) as handle:
        for line in handle:
            match = re.match(r'^\s*pin\("([^"]+)"\)', line)
            if match:
                pin, related = match.group(1), None
                arcs.setdefault(pin, set())
                continue
            match = re.match(r'^\s*related_pin : "([^"]+)"', line)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"^\s*timing_type : (\w+)\s*;", line)
            if match and pin is not None:
                kind = match.group(1)
                if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                    continue
                if kind not in CHECKS or related not in CLOCK_PORTS:
                    raise ValueError(f"{lib}: {pin} has a {kind} arc from {related}, which the top cannot time")
                arcs[pin].add((related, kind))
    if not any(arcs.values()):
        raise ValueError(f"{lib}: no timing arcs")
    return arcs


def escape(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


def write_netlist(block_netlist, lib, path):
    ports = block_ports(block_netlist)
    arcs = model_arcs(lib)
    top_ports = ["d"] + list(CLOCK_PORTS.values()) + list(TOP_CLOCK_PORTS.values())
    top_inputs = set(top_ports)
    declarations, instances, connections, registers = [], [], [], []
    # Per block port: the top net and the top's pin that stands at the block's pin in place of the port
    port_nets = []
    for name, direction, width in ports:
        bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
        nets = []
        for bit in bits:
            if bit in CLOCK_PORTS:
                nets.append(CLOCK_PORTS[bit])
                port_nets.append((bit, CLOCK_PORTS[bit], "port", CLOCK_PORTS[bit]))
                continue
            if bit not in arcs:
                raise ValueError(f"{lib}: no pin {bit} of the block")
            clocks = {related for related, _ in arcs[bit]}
            if len(clocks) > 1:
                raise ValueError(f"{lib}: {bit} is timed against more than one clock")
            net = "n_" + re.sub(r"[^A-Za-z0-9_]", "_", bit)
            if not clocks:
                if direction != "input":
                    raise ValueError(f"{lib}: output {bit} has no clock-to-output arc")
                # An input that the model does not time comes from a top port of the same name
                port = re.sub(r"[^A-Za-z0-9_]", "_", bit)
                top_ports.append(port)
                top_inputs.add(port)
                nets.append(port)
                port_nets.append((bit, port, "port", port))
                continue
            clock = TOP_CLOCK_PORTS[clocks.pop()]
            declarations.append(f"  wire {net};")
            nets.append(net)
            flop = ("launch_" if direction == "input" else "capture_") + net[2:]
            if direction == "input":
                instances.append(f"  {FLOP} {flop} (.CLK({clock}), .D(d), .QN({net}));")
                port_nets.append((bit, net, "pin", f"{flop}:QN"))
            else:
                out = "q_" + net[2:]
                top_ports.append(out)
                instances.append(f"  {FLOP} {flop} (.CLK({clock}), .D({net}), .QN({out}));")
                port_nets.append((bit, net, "pin", f"{flop}:D"))
            registers.append((bit, direction, flop))
        connection = nets[0] if width is None else "{" + ", ".join(nets) + "}"
        connections.append(f"    .{name}({connection})")
    lines = [f"// Top for timing the views of the block, written by flow/views_top.py from the block's netlist and "
             f"model", f"module {TOP} ({', '.join(top_ports)});"]
    lines += [f"  {'input' if port in top_inputs else 'output'} {port};" for port in top_ports]
    lines += declarations + instances
    lines += [f"  {BLOCK} {INSTANCE} ("] + [",\n".join(connections)] + ["  );", "endmodule", ""]
    pathlib.Path(path).write_text("\n".join(lines))
    # The register of each port, with the checks that the model has there, for the timing sessions
    with open(pathlib.Path(path).with_suffix(".ports"), "w") as handle:
        for bit, direction, flop in registers:
            sides = sorted({CHECKS[kind] for _, kind in arcs[bit] if CHECKS[kind]} or {"max", "min"})
            handle.write(f"{bit}\t{direction}\t{flop}\t{','.join(sides)}\n")
    with open(pathlib.Path(path).with_suffix(".nets"), "w") as handle:
        for row in port_nets:
            handle.write("\t".join(row) + "\n")
    print(f"top {path}: {len(registers)} port registers, {len(top_ports)} top ports")


def write_spef(block_spef, top_netlist, path):
    """The parasitics of the block's port nets as nets of the top.

    A timer that reads the block's parasitics under the instance's path annotates the nets inside the block, but a
    net that crosses the block's pins is the top's net, and keeps no parasitics from the block. This file gives each
    such top net the block's port net: the block's cells under the instance's path, the top's pin in place of the
    block's port (the top's registers stand at the block's pins), and coupling capacitance grounded at its own node,
    as the timer takes it by default."""
    port_nets = {}
    for line in pathlib.Path(top_netlist).with_suffix(".nets").read_text().splitlines():
        bit, net, kind, name = line.split("\t")
        port_nets[bit] = (net, kind, name)
    header, name_map, nets = read_spef(block_spef)
    written = [net for net in (top_net(lines, name_map, port_nets) for lines in nets) if net]
    # Every port with a register or a clock has a net; an untimed input may load nothing in the block
    needed = {bit for bit, (_, kind, name) in port_nets.items() if kind == "pin" or name in CLOCK_PORTS.values()}
    missing = sorted(needed - {bit for bit, _ in written})
    if missing:
        raise ValueError(f"{block_spef}: no parasitics of the port nets {missing[:5]}")
    with open(path, "w") as spef:
        spef.write(f'*SPEF "ieee 1481-1999"\n*DESIGN "{TOP}"\n')
        spef.writelines(line for line in header if not line.startswith(("*SPEF", "*DESIGN ")))
        spef.write("\n")
        for _, text in written:
            spef.write(text)
    print(f"top parasitics {path}: {len(written)} port nets")


def top_net(lines, name_map, port_nets):
    """One port net of the block as a net of the top, or None for a net inside the block."""
    ports = [line.split()[1] for line in lines if line.startswith("*P ")]
    if not ports:
        return None
    if len(ports) != 1 or ports[0] not in port_nets:
        raise ValueError(f"block net {lines[0].split()[1]} joins ports {ports} that the top does not know")
    port = ports[0]
    net, kind, name = port_nets[port]
    block_net = lines[0].split()[1]

    def node(token):
        if token == port:
            return name
        match = re.match(r"^(\*\d+)(?::(\S+))?$", token)
        if match and match.group(1) == block_net:
            return f"{net}:{match.group(2)}"
        if match:
            return f"{INSTANCE}/{name_map[match.group(1)]}:{match.group(2)}"
        raise ValueError(f"block net {block_net}: unread node {token}")

    own_nodes = {port} | {line.split()[1] for line in lines if line.startswith("*I ")}
    out = [f"*D_NET {net} {lines[0].split()[2]}\n"]
    section = None
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*CONN", "*CAP", "*RES"):
            section = fields[0]
            out.append(line)
        elif fields[0] == "*END":
            out.append(line)
        elif section == "*CONN" and fields[0] == "*P":
            direction = fields[2]
            if kind == "port":
                out.append(f"*P {name} {direction}\n")
            else:
                # The top's register pin, which drives an input of the block and loads an output
                out.append(f"*I {name} {'O' if direction == 'I' else 'I'}\n")
        elif section == "*CONN" and fields[0] == "*I":
            out.append(" ".join(["*I", node(fields[1])] + fields[2:]) + "\n")
        elif section == "*CAP" and len(fields) == 3:
            out.append(f"{fields[0]} {node(fields[1])} {fields[2]}\n")
        elif section == "*CAP" and len(fields) == 4:
            # coupling to another net, grounded at this net's node, which the file may name first or second
            own = [token for token in fields[1:3] if token in own_nodes or token.startswith(block_net + ":")]
            if len(own) != 1:
                raise ValueError(f"block net {block_net}: coupling {line.strip()} has no node of its own")
            out.append(f"{fields[0]} {node(own[0])} {fields[3]}\n")
        elif section == "*RES" and len(fields) == 4:
            out.append(f"{fields[0]} {node(fields[1])} {node(fields[2])} {fields[3]}\n")
        else:
            raise ValueError(f"block net {block_net}: unread line {line.strip()}")
    return port, "".join(out)


def read_slacks(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    slacks, other = {}, {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        row = line.split("\t")
        if row[0] == "port" and len(row) == 5:
            slacks[(row[1], row[2])] = None if row[3] == "none" else float(row[3]), row[4]
        elif row[0] == "worst" and len(row) == 3:
            other[row[1]] = None if row[2] == "none" else float(row[2])
        else:
            raise ValueError(f"{path}: unread line {row}")
    if not slacks:
        raise ValueError(f"{path}: no port slacks")
    return slacks, other


def compare(check_dir, optimism, pessimism):
    """Fails where the model reads a port's slack better than the flat block by more than the optimism allowed, or
    worse by more than the pessimism allowed."""
    failures = []
    extremes = {}
    print(f"{'corner':6} {'port':18} {'side':4} {'model':>9} {'flat':>9} {'diff':>7}")
    for corner, tag in CORNERS.items():
        model, model_worst = read_slacks(check_dir / f"top_model_{corner}.tsv")
        flat, flat_worst = read_slacks(check_dir / f"top_flat_{corner}.tsv")
        if set(model) != set(flat):
            failures.append(f"{tag}: the model and flat sessions timed different ports")
            continue
        compared = 0
        for key in sorted(model):
            port, side = key
            (model_slack, checks), (flat_slack, _) = model[key], flat[key]
            if checks == "unchecked":
                # A side that the model has no check for, such as hold at a reset: the flat slack is shown only
                if flat_slack is not None:
                    print(f"{tag:6} {port:18} {side:4} {'none':>9} {flat_slack:9.2f}   (no check in the model)")
                continue
            if model_slack is None or flat_slack is None:
                failures.append(f"{tag}: {port} {side} slack missing (model {model_slack}, flat {flat_slack})")
                continue
            compared += 1
            difference = model_slack - flat_slack
            low, high = extremes.get((tag, side), ((0.0, ""), (0.0, "")))
            extremes[(tag, side)] = (min(low, (difference, port)), max(high, (difference, port)))
            if difference > optimism or difference < -pessimism:
                failures.append(f"{tag}: {port} {side} slack {model_slack:.2f} ps on the model, {flat_slack:.2f} ps "
                                f"flat")
                print(f"{tag:6} {port:18} {side:4} {model_slack:9.2f} {flat_slack:9.2f} {difference:+7.2f}")
        for name in ("max", "min"):
            print(f"{tag}: worst {'setup' if name == 'max' else 'hold'} slack in the top {model_worst.get(name)} ps "
                  f"on the model, {flat_worst.get(name)} ps flat")
        print(f"{tag}: {compared} port slacks compared")
    for (tag, side), ((low, low_port), (high, high_port)) in sorted(extremes.items()):
        print(f"{tag} {'setup' if side == 'max' else 'hold'}: model against flat from {low:+.2f} ps ({low_port}) to "
              f"{high:+.2f} ps ({high_port})")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views in a top {check_dir}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures "
          f"(model at most {optimism} ps better and {pessimism} ps worse than flat)")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("block_netlist")
    netlist.add_argument("model_lib")
    netlist.add_argument("top_netlist")
    parasitics = commands.add_parser("spef")
    parasitics.add_argument("block_spef")
    parasitics.add_argument("top_netlist")
    parasitics.add_argument("top_spef")
    check = commands.add_parser("compare")
    check.add_argument("check_dir", type=pathlib.Path)
    check.add_argument("--optimism-ps", type=float, required=True)
    check.add_argument("--pessimism-ps", type=float, required=True)
    args = parser.parse_args()
    if args.command == "netlist":
        write_netlist(args.block_netlist, args.model_lib, args.top_netlist)
    elif args.command == "spef":
        write_spef(args.block_spef, args.top_netlist, args.top_spef)
    elif not compare(args.check_dir, args.optimism_ps, args.pessimism_ps):
        sys.exit(1)


if __name__ == "__main__":
    main()
