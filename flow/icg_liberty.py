#!/usr/bin/env python3
"""Sequential Liberty files without the conditions on their open clock-gate arcs."""
import re
import sys
from pathlib import Path

# With SE held at 1 the timer passes no rising edge through an arc under this condition, so the
# registers behind every clock gate would go untimed in shift mode. The closed-state arcs keep theirs.
OPEN_GATE = "(ENA) + (!ENA * SE)"


def strip_gate_conditions(text):
    lines = text.split("\n")
    out = []
    pin = None
    depth = 0
    group_depth = {}
    in_arc = False
    related_clk = False
    arc_lines = []
    dropped = 0
    for line in lines:
        opened = line.count("{")
        closed = line.count("}")
        match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)\s*\{", line)
        if match:
            pin = match.group(1)
            group_depth["pin"] = depth
        if pin == "GCLK" and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            in_arc = True
            related_clk = False
            arc_lines = []
            group_depth["timing"] = depth
        if in_arc:
            arc_lines.append(line)
            if re.match(r'\s*related_pin\s*:\s*"CLK"\s*;', line):
                related_clk = True
        else:
            out.append(line)
        depth += opened - closed
        if in_arc and depth == group_depth["timing"]:
            for arc_line in arc_lines:
                if related_clk and re.match(r"\s*when\s*:", arc_line) and OPEN_GATE in arc_line:
                    dropped += 1
                    continue
                out.append(arc_line)
            in_arc = False
        if pin is not None and depth == group_depth.get("pin", -1):
            pin = None
    return "\n".join(out), dropped


def main():
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    for source in sys.argv[2:]:
        text, dropped = strip_gate_conditions(Path(source).read_text())
        if dropped == 0:
            sys.exit(f"{source}: no clock-gate arc with a condition")
        header = f"/* {Path(source).name} without the conditions of its clock-gate arcs, written by flow/icg_liberty.py */\n"
        (out_dir / Path(source).name).write_text(header + text)
        print(f"{source}: {dropped} conditions dropped")


if __name__ == "__main__":
    main()
