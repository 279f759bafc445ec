# -----------------------------------------------------------------------------
# north_pins.py : north pin table of a B0 abstract with its budgets
# -----------------------------------------------------------------------------
# python3 scripts/north_pins.py BLOCK.lef FUNC.sdc > table.rst
import fnmatch
import re
import sys

lef, sdc = sys.argv[1:3]
text = open(lef).read()
height = float(re.search(r"\n\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text).group(1))

pins = []
for block in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
    name, body = block.groups()
    if re.search(r"USE\s+(POWER|GROUND)", body):
        continue
    rects = re.findall(r"LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", body)
    if len(rects) != 1:
        sys.exit(f"{name}: {len(rects)} shapes")
    layer, x0, y0, x1, y1 = rects[0]
    x0, y0, x1, y1 = (float(value) for value in (x0, y0, x1, y1))
    if y1 < height:
        continue
    direction = re.search(r"DIRECTION\s+(\S+)\s*;", body).group(1)
    pins.append(((x0 + x1) / 2, name, direction, layer, x1 - x0, y1 - y0))

# Budgets: the -max external delay of each port in the SDC
variables = {}
budgets = {}
source = open(sdc).read()
for name, ports in re.findall(r"\nset\s+(\w+)\s+\[get_ports\s+\{([^}]*)\}\]", source):
    variables[name] = ports.split()
for command, value, name in re.findall(r"\n(set_input_delay|set_output_delay)\s+\S+\s+-max\s+(\d+)\s+\$(\w+)", source):
    for pattern in variables.get(name, []):
        budgets[pattern.replace("[", "[[]")] = (command, int(value))


def budget(pin):
    found = [found for pattern, found in budgets.items() if fnmatch.fnmatchcase(pin, pattern)]
    if len(found) != 1:
        sys.exit(f"{pin}: {len(found)} budgets")
    return found[0]


rows = []
for x, name, direction, layer, width, depth in sorted(pins):
    command, value = budget(name)
    kind = "input" if command == "set_input_delay" else "output"
    if (kind == "input") != (direction == "INPUT"):
        sys.exit(f"{name}: {direction} with an {kind} delay")
    rows.append((f"``{name}``", direction.lower().replace("put", ""), f"{x:.3f}", layer, f"{width:.3f}", f"{value}"))

header = ("Pin", "Dir", "x (µm)", "Layer", "Width (µm)", "Budget (ps)")
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = " ".join("=" * width for width in widths)
print(rule)
print(" ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
print(rule)
print(f"{len(rows)} north pins, y = {height:.3f}, depth {sorted(set(round(p[5], 3) for p in pins))}", file=sys.stderr)
