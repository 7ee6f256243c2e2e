"""Views faults: a copy of a stepping's views with one model figure, one input's hold tables or one constraints budget
moved by 10 ps, or one input's hold tables moved by 2 ps."""

import os
import pathlib
import re
import shutil
import sys

MOVE_PS = 10.0
# A move just over the optimism that the check of the views in a top allows
SMALL_MOVE_PS = 2.0
PORT = "rec_tdata[0]"
# The model's setup table at the data and clock transition that the check compares in the table
TRANSITION_PS = "30"
# The big files, which the check only reads, are linked; the rest is copied with its dates, so that make redoes
# only the check sessions that read the changed view.
LINKED = {".spef", ".v"}


def copy_views(source, target):
    if target.exists():
        shutil.rmtree(target)
    for folder, _, files in os.walk(source):
        destination = target / pathlib.Path(folder).relative_to(source)
        destination.mkdir(parents=True, exist_ok=True)
        for name in files:
            path = pathlib.Path(folder) / name
            if path.suffix in LINKED:
                os.link(path, destination / name)
            else:
                shutil.copy2(path, destination / name)


def move_model(views):
    path = views / "evaporite_ss.lib"
    lines = path.read_text().split("\n")
    pin_at = lines.index(f'    pin("{PORT}") {{')
    for number in range(pin_at, len(lines)):
        if "timing_type : setup_rising;" in lines[number]:
            break
    else:
        sys.exit(f"{path}: no setup check at {PORT}")
    table_line, data_line, clock_line, values_line = lines[number + 1:number + 5]
    data_index = [value.strip() for value in re.search(r'index_1\("([^"]+)"\)', data_line).group(1).split(",")]
    clock_index = [value.strip() for value in re.search(r'index_2\("([^"]+)"\)', clock_line).group(1).split(",")]
    rows = [[value.strip() for value in row.split(",")] for row in re.findall(r'"([^"]+)"', values_line)]
    if "rise_constraint" not in table_line or TRANSITION_PS not in data_index or TRANSITION_PS not in clock_index:
        sys.exit(f"{path}: the setup check at {PORT} has no rise table over {TRANSITION_PS} ps")
    row, column = data_index.index(TRANSITION_PS), clock_index.index(TRANSITION_PS)
    old = float(rows[row][column])
    rows[row][column] = f"{old + MOVE_PS:.3f}"
    values = ", ".join(f'"{", ".join(row)}"' for row in rows)
    lines[number + 4] = re.sub(r"values\(.*\);", f"values({values});", values_line)
    path.write_text("\n".join(lines))
    print(f"FAULT {path}: setup rise of {PORT} at {TRANSITION_PS} ps on the data and the clock pin moved from "
          f"{old:.3f} to {old + MOVE_PS:.3f} ps")


def move_budget(views):
    path = views / "evaporite_func_ss.sdc"
    text = path.read_text()
    pattern = re.compile(r"^set_input_delay (-?[0-9.]+) (-clock \[get_clocks \{clk\}\] -max .*"
                         + re.escape(f"[get_ports {{{PORT}}}]") + ")$", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"{path}: no max input delay on {PORT}")
    old = float(match.group(1))
    text = text[:match.start()] + f"set_input_delay {old + MOVE_PS:.4f} {match.group(2)}" + text[match.end():]
    path.write_text(text)
    print(f"FAULT {path}: max input delay of {PORT} moved from {old:.4f} to {old + MOVE_PS:.4f} ps")


def move_hold(views, move=MOVE_PS):
    """Every hold figure of one input moved lower, so that the model reads the port's hold that much better."""
    path = views / "evaporite_ss.lib"
    lines = path.read_text().split("\n")
    pin_at = lines.index(f'    pin("{PORT}") {{')
    moved = 0
    number = pin_at + 1
    while number < len(lines) and not re.match(r"^    (pin|bus)\(", lines[number]):
        if "timing_type : hold_rising;" in lines[number]:
            for offset in range(1, 12):
                line = lines[number + offset]
                if line.strip().startswith("values("):
                    rows = [[float(value) - move for value in row.split(",")]
                            for row in re.findall(r'"([^"]+)"', line)]
                    values = ", ".join('"' + ", ".join(f"{value:.3f}" for value in row) + '"' for row in rows)
                    lines[number + offset] = re.sub(r"values\(.*\);", f"values({values});", line)
                    moved += 1
        number += 1
    if moved != 2:
        sys.exit(f"{path}: {moved} hold tables at {PORT}, not a rise and a fall")
    path.write_text("\n".join(lines))
    print(f"FAULT {path}: hold of {PORT} moved {move:.0f} ps lower in both tables")


def main():
    kind, source, target = sys.argv[1], pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    if not (source / "check").is_dir():
        sys.exit(f"{source} holds no checked views")
    copy_views(source, target)
    moves = {"model": move_model, "budget": move_budget, "hold": move_hold,
             "hold_small": lambda views: move_hold(views, SMALL_MOVE_PS)}
    moves[kind](target)


if __name__ == "__main__":
    main()
