"""B1 shift equivalence fault: two of FIRST_BIN's flops swap their scan inputs in a netlist copy."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Statements end at ';', and a flop's statement names it ahead of its pins.
statements = text.split(";")
flop_name = re.compile(r"^\s*SDF\w+\s+\\(u_csr\.first_bin\[\d+\]\S*)\s*\(")
scan_input = re.compile(r"\.SI\(([^()]*)\)")
found = []
for index, statement in enumerate(statements):
    name = flop_name.match(statement)
    pin = scan_input.search(statement)
    if name and pin:
        found.append((index, name.group(1), pin))
    if len(found) == 2:
        break
if len(found) < 2 or found[0][2].group(1) == found[1][2].group(1):
    sys.exit(f"{source} has no two u_csr.first_bin flops with different scan inputs")

(first, first_name, first_pin), (second, second_name, second_pin) = found
statements[first] = statements[first][:first_pin.start(1)] + second_pin.group(1) + statements[first][first_pin.end(1):]
statements[second] = statements[second][:second_pin.start(1)] + first_pin.group(1) + statements[second][second_pin.end(1):]
open(target, "w").write(";".join(statements))
print(f"FAULT {first_name} and {second_name} swap their scan inputs "
      f"({first_pin.group(1).strip()} and {second_pin.group(1).strip()})")
