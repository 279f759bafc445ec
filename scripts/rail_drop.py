# -----------------------------------------------------------------------------
# rail_drop.py : worst static drop of each row rail from sign-off's IR map
# -----------------------------------------------------------------------------
# python3 scripts/rail_drop.py build/signoff/NAME/ir/NET.voltage.csv SUPPLY_V [COUNT]

import csv
import sys

path, supply = sys.argv[1], float(sys.argv[2])
count = int(sys.argv[3]) if len(sys.argv) > 3 else 5

# Cell terminals on M1 sit on their row's rail; ground rises, power falls
worst = {}
with open(path) as source:
    rows = csv.DictReader(source)
    for field in ("Layer", "Y location", "Voltage"):
        if field not in rows.fieldnames:
            sys.exit(f"{path}: no column {field}")
    for row in rows:
        if row["Layer"] != "M1":
            continue
        y = round(float(row["Y location"]), 3)
        voltage = float(row["Voltage"])
        drop = voltage if voltage < supply / 2 else supply - voltage
        worst[y] = max(worst.get(y, 0.0), drop)
if not worst:
    sys.exit(f"{path}: no M1 terminals")

print(f"{len(worst)} rails; worst {count}:")
for y, drop in sorted(worst.items(), key=lambda item: -item[1])[:count]:
    print(f"  y {y:8.3f} um  {1000 * drop:6.2f} mV  {100 * drop / supply:5.2f} %")
