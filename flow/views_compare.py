"""Checks one stepping's views against final timing's reading of the block and the open tools' read-back."""

import argparse
import filecmp
import pathlib
import sys

import klayout.db as kdb

CORNERS = {"slow": "ss", "fast": "ff"}
READBACKS = ["slow_func", "fast_func", "slow_shift"]
OBSTRUCTION_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
# Room around a pin that the abstract may leave open, in um
PIN_CLEARANCE_UM = 0.2


def read_rows(path):
    if not path.is_file():
        raise FileNotFoundError(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        if line and not line.startswith("#"):
            rows.append(line.split("\t"))
    return rows


def timing_figures(path):
    arcs, ports, boxes = {}, {}, {}
    for row in read_rows(path):
        if row[0] == "arc" and len(row) == 5:
            arcs[tuple(row[1:4])] = None if row[4] == "none" else float(row[4])
        elif row[0] == "port" and len(row) == 3:
            if row[2] not in ("power", "ground"):
                ports[row[1]] = row[2]
        elif row[0] == "box" and len(row) == 6:
            boxes[row[1]] = [float(value) for value in row[2:]]
        else:
            raise ValueError(f"{path}: unread line {row}")
    return arcs, ports, boxes


def compare_arcs(check_dir, tolerance, failures):
    table = []
    block_ports = None
    boxes = None
    for corner, tag in CORNERS.items():
        block_arcs, ports, corner_boxes = timing_figures(check_dir / f"block_{corner}.tsv")
        model_arcs, model_ports, _ = timing_figures(check_dir / f"model_{corner}.tsv")
        if block_ports is None:
            block_ports, boxes = ports, corner_boxes
        if model_ports != ports:
            missing = sorted(set(ports) - set(model_ports))
            extra = sorted(set(model_ports) - set(ports))
            failures.append(f"{tag}: model ports differ from the block's (missing {missing[:5]}, extra {extra[:5]})")
        if not block_arcs:
            failures.append(f"{tag}: no port arcs measured on the block")
        measured = {}
        for key in sorted(set(block_arcs) | set(model_arcs)):
            port, arc, edge = key
            if key not in block_arcs or key not in model_arcs:
                failures.append(f"{tag}: {port} {arc} {edge} measured on one side only")
                continue
            block, model = block_arcs[key], model_arcs[key]
            if block is None and model is None:
                table.append((tag, port, arc, edge, "none", "none", ""))
                continue
            if block is None or model is None:
                failures.append(f"{tag}: {port} {arc} {edge} has a path on one side only")
                continue
            difference = model - block
            measured[port] = True
            table.append((tag, port, arc, edge, f"{block:.2f}", f"{model:.2f}", f"{difference:+.2f}"))
            if abs(difference) > tolerance:
                failures.append(f"{tag}: {port} {arc} {edge} model {model:.2f} ps, block {block:.2f} ps")
        for port in sorted({key[0] for key in block_arcs} - set(measured)):
            failures.append(f"{tag}: {port} has no arc on either side")
    return table, block_ports, boxes


def layer_regions(layout, cell):
    regions = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        region = kdb.Region(cell.begin_shapes_rec(index))
        if not region.is_empty():
            regions[name] = region
    return regions


def check_abstract(views_dir, check_dir, block_ports, boxes, failures):
    lef_file = views_dir / "evaporite.lef"
    layout = kdb.Layout()
    layout.read(str(lef_file), kdb.LoadLayoutOptions())
    cell = layout.cell("evaporite")
    if cell is None:
        failures.append("abstract: KLayout finds no macro evaporite")
        return
    to_dbu = lambda values: kdb.Box(*[round(value / layout.dbu) for value in values])
    die, keepout = to_dbu(boxes["die"]), to_dbu(boxes["keepout"])
    if cell.bbox() != die:
        failures.append(f"abstract: outline {cell.bbox()} differs from the die {die}")
    regions = layer_regions(layout, cell)
    keepout_region = kdb.Region(keepout)

    for name, region in regions.items():
        if name != "OUTLINE" and not (region & keepout_region).is_empty():
            failures.append(f"abstract: {name} has shapes in the keep-out")

    for layer in OBSTRUCTION_LAYERS:
        obstruction = regions.get(f"{layer}.OBS", kdb.Region())
        pins = regions.get(f"{layer}.PIN", kdb.Region())
        open_area = kdb.Region(die) - keepout_region - obstruction
        unexplained = open_area - pins.sized(round(PIN_CLEARANCE_UM / layout.dbu))
        if not unexplained.is_empty():
            failures.append(f"abstract: {layer} is open away from pins and keep-out, at {unexplained.bbox()}")
        if not (obstruction & pins).is_empty():
            failures.append(f"abstract: {layer} obstruction covers a pin")
    for name in regions:
        layer, purpose = name.split(".", 1) if "." in name else (name, "")
        if purpose == "OBS" and layer not in OBSTRUCTION_LAYERS:
            failures.append(f"abstract: obstruction on {layer}")

    pins, size, obstructions = {}, None, set()
    for row in read_rows(check_dir / "abstract.tsv"):
        if row[0] == "size":
            size = [float(value) for value in row[1:3]]
        elif row[0] == "pin":
            pins[row[1]] = (row[2], row[3], row[4].split())
        elif row[0] == "obstruction":
            obstructions.add(row[1])
    die_size = [boxes["die"][2] - boxes["die"][0], boxes["die"][3] - boxes["die"][1]]
    if size is None or any(abs(a - b) > 1e-3 for a, b in zip(size, die_size)):
        failures.append(f"abstract: openroad reads the size {size}, the die is {die_size}")
    if obstructions != set(OBSTRUCTION_LAYERS):
        failures.append(f"abstract: openroad reads obstructions on {sorted(obstructions)}")
    for name, use in SUPPLY_PINS.items():
        if pins.pop(name, None) != ("INOUT", use, SUPPLY_LAYERS):
            failures.append(f"abstract: {name} is not an {use} pin on {' and '.join(SUPPLY_LAYERS)}")
    signal_pins = {name: entry[0].lower() for name, entry in pins.items()}
    if signal_pins != block_ports:
        missing = sorted(set(block_ports) - set(signal_pins))
        extra = sorted(set(signal_pins) - set(block_ports))
        failures.append(f"abstract: pins differ from the block's ports (missing {missing[:5]}, extra {extra[:5]})")
    print(f"abstract: {len(signal_pins)} signal pins, obstructions on {', '.join(sorted(obstructions))}, "
          f"keep-out {boxes['keepout']} um")


def check_readbacks(check_dir, failures):
    table = []
    for readback in READBACKS:
        figures = {row[0]: row[1] for row in read_rows(check_dir / f"readback_{readback}.tsv")}
        for key in ("unannotated_with_loads", "partially_unannotated"):
            if key not in figures:
                failures.append(f"read-back {readback}: no {key} figure")
            elif int(figures[key]) != 0:
                failures.append(f"read-back {readback}: {figures[key]} drivers {key.replace('_', ' ')}")
        table.append((readback, figures.get("unannotated", "?"), figures.get("worst_setup_slack", "?"),
                      figures.get("worst_hold_slack", "?")))
    return table


def check_parasitics(views_dir, final_spef, failures):
    if not final_spef.is_file():
        failures.append(f"parasitics: {final_spef} is missing")
        return
    for corner in CORNERS:
        spef = views_dir / f"evaporite_{corner}.spef"
        if not spef.is_file():
            failures.append(f"parasitics: {spef} is missing")
        elif not filecmp.cmp(spef, final_spef, shallow=False):
            failures.append(f"parasitics: {spef.name} differs from {final_spef}")
    print(f"parasitics: compared with {final_spef}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views_dir", type=pathlib.Path)
    parser.add_argument("--tolerance-ps", type=float, required=True)
    parser.add_argument("--final-spef", type=pathlib.Path, required=True)
    args = parser.parse_args()
    check_dir = args.views_dir / "check"
    failures = []

    table, block_ports, boxes = compare_arcs(check_dir, args.tolerance_ps, failures)
    print(f"{'corner':6} {'port':16} {'arc':20} {'edge':5} {'block':>9} {'model':>9} {'diff':>7}")
    for row in table:
        print(f"{row[0]:6} {row[1]:16} {row[2]:20} {row[3]:5} {row[4]:>9} {row[5]:>9} {row[6]:>7}")
    differences = [abs(float(row[6])) for row in table if row[6]]
    if differences:
        print(f"{len(differences)} arcs compared, largest difference {max(differences):.2f} ps "
              f"(tolerance {args.tolerance_ps} ps)")

    if boxes and "die" in boxes and "keepout" in boxes:
        check_abstract(args.views_dir, check_dir, block_ports, boxes, failures)
    else:
        failures.append("abstract: no die or keep-out from the block")

    check_parasitics(args.views_dir, args.final_spef, failures)

    print(f"{'read-back':10} {'unannotated':>11} {'setup':>9} {'hold':>9}")
    for row in check_readbacks(check_dir, failures):
        print(f"{row[0]:10} {row[1]:>11} {row[2]:>9} {row[3]:>9}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"views check {args.views_dir}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
