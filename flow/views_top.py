"""A small top around the block, for timing the hand-off views as a chip would: its netlists, their parasitics, and
the comparison of the model's slack with the flat block's at each port.

The top has a register on every port that the model times: a launching register on each input and a capturing
register on each output, on the clock that the model relates the port to. Each input is driven by its register
alone (driver "register"), or by a buffer after it: the sign-off limits' port driver (driver "weak") or the kit's
strongest buffer (driver "strong"). Its clocks reach the block's clock pins and its own registers through ports of
their own, so that both see the same ideal edge. Inputs that the model does not time come from top ports of the same
name. A case is a driver with the port nets at the block's pins or with a wire of the top between the block's pin and
the top's cell (case "DRIVER_wire").

  python3 flow/views_top.py netlist BLOCK_NETLIST MODEL_LIB TOP_NETLIST --driver register|weak|strong
  python3 flow/views_top.py spef TOP_NETLIST TOP_SPEF [--block-spef BLOCK_SPEF] [--wire-um UM --rc-script FILE
      --wire-layer LAYER]
  python3 flow/views_top.py compare CHECK_DIR --cases CASES --optimism-ps PS --pessimism-ps PS [--range-cases CASES]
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
BUFFERS = {"weak": "BUFx4_ASAP7_75t_R", "strong": "BUFx16f_ASAP7_75t_R"}
# Segments of the top's wire, each a pi of its share of the resistance and capacitance. A timer takes a net's inner
# nodes by number only, so the wire's nodes and the block's port node count on from a number above the block's own.
WIRE_SEGMENTS = 10
WIRE_NODE = 1000000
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


def write_netlist(block_netlist, lib, path, driver):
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
            if direction == "input" and driver in BUFFERS:
                launch = "l_" + net[2:]
                declarations.append(f"  wire {launch};")
                instances.append(f"  {FLOP} {flop} (.CLK({clock}), .D(d), .QN({launch}));")
                instances.append(f"  {BUFFERS[driver]} drive_{net[2:]} (.A({launch}), .Y({net}));")
                port_nets.append((bit, net, "pin", f"drive_{net[2:]}:Y"))
            elif direction == "input":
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
    # The register of each port, with the checks that the model has there, for the timing sessions
    ports = [f"{bit}\t{direction}\t{flop}\t"
             f"{','.join(sorted({CHECKS[kind] for _, kind in arcs[bit] if CHECKS[kind]} or {'max', 'min'}))}\n"
             for bit, direction, flop in registers]
    # A model whose tables alone change gives the same top, which then keeps its date so that the flat sessions
    # are not run again
    for target, text in ((pathlib.Path(path), "\n".join(lines)), (pathlib.Path(path).with_suffix(".ports"), "".join(ports)),
                         (pathlib.Path(path).with_suffix(".nets"), "".join("\t".join(row) + "\n" for row in port_nets))):
        if not target.is_file() or target.read_text() != text:
            target.write_text(text)
    print(f"top {path}: {len(registers)} port registers, {len(top_ports)} top ports, driver {driver}")


def layer_rc(rc_script, layer):
    """Resistance (ohm) and capacitance (pF) per um of a routing layer, from the platform's set_layer_rc lines, which
    give kohm and fF per um."""
    for line in pathlib.Path(rc_script).read_text().splitlines():
        match = re.match(rf"^set_layer_rc -layer {layer} -resistance (\S+) -capacitance (\S+)", line)
        if match:
            return float(match.group(1)) * 1e3, float(match.group(2)) * 1e-3
    raise ValueError(f"{rc_script}: no resistance and capacitance of {layer}")


def wire_lines(net, start, end, wire):
    """Capacitance and resistance lines of the top's wire from node start to node end, in WIRE_SEGMENTS pieces."""
    resistance, capacitance = wire
    nodes = [start] + [f"{net}:{WIRE_NODE + index}" for index in range(1, WIRE_SEGMENTS)] + [end]
    piece = capacitance / WIRE_SEGMENTS
    caps = [(node, piece if 0 < index < WIRE_SEGMENTS else piece / 2) for index, node in enumerate(nodes)]
    resistors = [(nodes[index], nodes[index + 1], resistance / WIRE_SEGMENTS) for index in range(WIRE_SEGMENTS)]
    return caps, resistors


def write_spef(top_netlist, path, block_spef=None, wire=None):
    """The top's parasitics: for the flat block, its port nets as nets of the top, and for the model, the top's wires
    alone.

    A timer that reads the block's parasitics under the instance's path annotates the nets inside the block, but a
    net that crosses the block's pins is the top's net, and keeps no parasitics from the block. This file gives each
    such top net the block's port net: the block's cells under the instance's path, the top's pin in place of the
    block's port (the top's registers stand at the block's pins), and coupling capacitance grounded at its own node,
    as the timer takes it by default. With a wire, the block's port becomes a node of the net, joined to the top's
    pin by the wire."""
    port_nets = {}
    for line in pathlib.Path(top_netlist).with_suffix(".nets").read_text().splitlines():
        bit, net, kind, name = line.split("\t")
        port_nets[bit] = (net, kind, name)
    if block_spef is None:
        if wire is None:
            raise ValueError("the model's top parasitics need a wire")
        header = [line + "\n" for line in SPEF_HEADER]
        written = [(bit, model_net(bit, net, name, wire)) for bit, (net, kind, name) in port_nets.items()
                   if kind == "pin"]
    else:
        header, name_map, nets = read_spef(block_spef)
        written = [net for net in (top_net(lines, name_map, port_nets, wire) for lines in nets) if net]
        # Every port with a register or a clock has a net; an untimed input may load nothing in the block
        needed = {bit for bit, (_, kind, name) in port_nets.items() if kind == "pin" or name in CLOCK_PORTS.values()}
        missing = sorted(needed - {bit for bit, _ in written})
        if missing:
            raise ValueError(f"{block_spef}: no parasitics of the port nets {missing[:5]}")
    text = "".join([f'*SPEF "ieee 1481-1999"\n*DESIGN "{TOP}"\n']
                   + [line for line in header if not line.startswith(("*SPEF", "*DESIGN "))] + ["\n"]
                   + [net_text for _, net_text in written])
    # Unchanged parasitics keep their date, as the top's netlist does
    target = pathlib.Path(path)
    if not target.is_file() or target.read_text() != text:
        target.write_text(text)
    print(f"top parasitics {path}: {len(written)} port nets" +
          (f", wire of {wire[0]:.1f} ohm and {wire[1] * 1e3:.3f} fF" if wire else ""))


# Units of the block's extraction, which the model's wires use too
SPEF_HEADER = ['*DATE ""', '*VENDOR ""', '*PROGRAM "flow/views_top.py"', '*VERSION ""',
               '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
               "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY"]


def model_net(bit, net, name, wire):
    """A port net of the top around the model: the top's cell, the wire, and the model's pin."""
    input_port = not name.endswith(":D")
    block_pin = f"{INSTANCE}:{bit}"
    start, end = (name, block_pin) if input_port else (block_pin, name)
    caps, resistors = wire_lines(net, start, end, wire)
    out = [f"*D_NET {net} {wire[1]:.6g}\n", "*CONN\n", f"*I {start} O\n", f"*I {end} I\n", "*CAP\n"]
    out += [f"{index} {node} {value:.6g}\n" for index, (node, value) in enumerate(caps, 1)]
    out.append("*RES\n")
    out += [f"{index} {first} {second} {value:.6g}\n" for index, (first, second, value) in enumerate(resistors, 1)]
    out.append("*END\n")
    return "".join(out)


def top_net(lines, name_map, port_nets, wire):
    """One port net of the block as a net of the top, or None for a net inside the block."""
    ports = [line.split()[1] for line in lines if line.startswith("*P ")]
    if not ports:
        return None
    if len(ports) != 1 or ports[0] not in port_nets:
        raise ValueError(f"block net {lines[0].split()[1]} joins ports {ports} that the top does not know")
    port = ports[0]
    net, kind, name = port_nets[port]
    block_net = lines[0].split()[1]
    # With a wire, the block's port is the wire's end at the block's pin
    port_node = f"{net}:{WIRE_NODE}" if wire and kind == "pin" else name

    def node(token):
        if token == port:
            return port_node
        match = re.match(r"^(\*\d+)(?::(\S+))?$", token)
        if match and match.group(1) == block_net:
            if wire and int(match.group(2)) >= WIRE_NODE:
                raise ValueError(f"block net {block_net}: node {token} clashes with the wire's nodes")
            return f"{net}:{match.group(2)}"
        if match:
            return f"{INSTANCE}/{name_map[match.group(1)]}:{match.group(2)}"
        raise ValueError(f"block net {block_net}: unread node {token}")

    own_nodes = {port} | {line.split()[1] for line in lines if line.startswith("*I ")}
    total = float(lines[0].split()[2])
    caps, resistors = [], []
    if wire and kind == "pin":
        total += wire[1]
        input_port = not name.endswith(":D")
        caps, resistors = wire_lines(net, name if input_port else port_node, port_node if input_port else name, wire)
    out = [f"*D_NET {net} {total:.6g}\n"]
    section = None
    count = {"*CAP": 0, "*RES": 0}
    for line in lines[1:]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("*RES", "*END") and caps:
            out += [f"{count['*CAP'] + index} {node_name} {value:.6g}\n" for index, (node_name, value) in
                    enumerate(caps, 1)]
            caps = []
            if fields[0] == "*END":
                out.append("*RES\n")
        if fields[0] == "*END" and resistors:
            out += [f"{count['*RES'] + index} {first} {second} {value:.6g}\n" for index, (first, second, value) in
                    enumerate(resistors, 1)]
            resistors = []
        if section in count and fields[0].isdigit():
            count[section] = max(count[section], int(fields[0]))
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
    slacks, other, transitions = {}, {}, {}
    for line in path.read_text().splitlines():
        if not line or line.startswith("#"):
            continue
        row = line.split("\t")
        if row[0] == "port" and len(row) == 5:
            slacks[(row[1], row[2])] = None if row[3] == "none" else float(row[3]), row[4]
        elif row[0] == "worst" and len(row) == 3:
            other[row[1]] = None if row[2] == "none" else float(row[2])
        elif row[0] == "transition" and len(row) == 3:
            transitions[row[1]] = float(row[2])
        else:
            raise ValueError(f"{path}: unread line {row}")
    if not slacks or not transitions:
        raise ValueError(f"{path}: no port slacks or no input transitions")
    return slacks, other, transitions


def transition_limits(lib):
    """The max_transition of each input pin of the model."""
    limits = {}
    pin = None
    for line in pathlib.Path(lib).read_text().splitlines():
        match = re.match(r'^\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"^\s*max_transition : ([0-9.]+);", line)
        if match and pin is not None:
            limits[pin] = float(match.group(1))
    return limits


def compare(check_dir, cases, optimism, pessimism, range_cases):
    """Fails where the model reads a port's slack better than the flat block by more than the optimism allowed, or
    worse by more than the pessimism allowed, in any case of the top. A model pin whose edge in the top is slower
    than its max_transition is outside the model's range: in a range case the port is listed and left out of the
    comparison, as a chip's timer flags it, and in any other case the check fails on it."""
    failures = []
    extremes = {}
    outside = []
    print(f"{'corner':6} {'case':14} {'port':18} {'side':4} {'model':>9} {'flat':>9} {'diff':>7}")
    for case in cases:
        for corner, tag in CORNERS.items():
            label = f"{tag} {case}"
            model, model_worst, model_transitions = read_slacks(check_dir / f"top_model_{case}_{corner}.tsv")
            flat, flat_worst, flat_transitions = read_slacks(check_dir / f"top_flat_{case}_{corner}.tsv")
            if set(model) != set(flat) or set(model_transitions) != set(flat_transitions):
                failures.append(f"{label}: the model and flat sessions timed different ports")
                continue
            limits = transition_limits(check_dir.parent / f"evaporite_{tag}.lib")
            beyond = set()
            for port, transition in sorted(model_transitions.items()):
                if port not in limits:
                    failures.append(f"{label}: {port} has no max_transition in the model")
                elif transition > limits[port]:
                    text = (f"{label}: {port} transition {transition:.2f} ps at the model's pin, beyond its "
                            f"max_transition of {limits[port]:.1f} ps")
                    if case in range_cases:
                        beyond.add(port)
                        outside.append(text)
                    else:
                        failures.append(text)
            for side, transitions in (("model pin", model_transitions), ("flat loads", flat_transitions)):
                port = max(transitions, key=transitions.get)
                print(f"{label}: largest input transition at the {side} {transitions[port]:.2f} ps ({port})")
            compared = 0
            for key in sorted(model):
                port, side = key
                (model_slack, checks), (flat_slack, _) = model[key], flat[key]
                if port in beyond:
                    continue
                if checks == "unchecked":
                    # A side that the model has no check for, such as hold at a reset: the flat slack is shown only
                    if flat_slack is not None:
                        print(f"{tag:6} {case:14} {port:18} {side:4} {'none':>9} {flat_slack:9.2f}   (no check in the "
                              f"model)")
                    continue
                if model_slack is None or flat_slack is None:
                    failures.append(f"{label}: {port} {side} slack missing (model {model_slack}, flat {flat_slack})")
                    continue
                compared += 1
                difference = model_slack - flat_slack
                low, high = extremes.get((tag, case, side), ((0.0, ""), (0.0, "")))
                extremes[(tag, case, side)] = (min(low, (difference, port)), max(high, (difference, port)))
                if difference > optimism or difference < -pessimism:
                    failures.append(f"{label}: {port} {side} slack {model_slack:.2f} ps on the model, "
                                    f"{flat_slack:.2f} ps flat")
                    print(f"{tag:6} {case:14} {port:18} {side:4} {model_slack:9.2f} {flat_slack:9.2f} "
                          f"{difference:+7.2f}")
            for name in ("max", "min"):
                print(f"{label}: worst {'setup' if name == 'max' else 'hold'} slack in the top {model_worst.get(name)} "
                      f"ps on the model, {flat_worst.get(name)} ps flat")
            print(f"{label}: {compared} port slacks compared")
    for (tag, case, side), ((low, low_port), (high, high_port)) in sorted(extremes.items()):
        print(f"{tag} {case} {'setup' if side == 'max' else 'hold'}: model against flat from {low:+.2f} ps "
              f"({low_port}) to {high:+.2f} ps ({high_port})")
    for text in outside:
        print(f"OUTSIDE {text}, not compared")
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
    netlist.add_argument("--driver", choices=("register", *BUFFERS), required=True)
    parasitics = commands.add_parser("spef")
    parasitics.add_argument("top_netlist")
    parasitics.add_argument("top_spef")
    parasitics.add_argument("--block-spef")
    parasitics.add_argument("--wire-um", type=float, default=0.0)
    parasitics.add_argument("--rc-script")
    parasitics.add_argument("--wire-layer")
    check = commands.add_parser("compare")
    check.add_argument("check_dir", type=pathlib.Path)
    check.add_argument("--cases", required=True)
    check.add_argument("--optimism-ps", type=float, required=True)
    check.add_argument("--pessimism-ps", type=float, required=True)
    check.add_argument("--range-cases", default="")
    args = parser.parse_args()
    if args.command == "netlist":
        write_netlist(args.block_netlist, args.model_lib, args.top_netlist, args.driver)
    elif args.command == "spef":
        wire = None
        if args.wire_um > 0:
            resistance, capacitance = layer_rc(args.rc_script, args.wire_layer)
            wire = (resistance * args.wire_um, capacitance * args.wire_um)
        write_spef(args.top_netlist, args.top_spef, args.block_spef, wire)
    elif not compare(args.check_dir, args.cases.split(), args.optimism_ps, args.pessimism_ps, args.range_cases.split()):
        sys.exit(1)


if __name__ == "__main__":
    main()
