# -----------------------------------------------------------------------------
# signoff_figures.py : figures of sign-off runs into runs/signoff.csv
# -----------------------------------------------------------------------------
# python3 scripts/signoff_figures.py NAME=build/signoff/DIR ... > runs/signoff.csv

import json
import sys

print("name,figure,value")
for argument in sys.argv[1:]:
    name, folder = argument.split("=", 1)
    with open(f"{folder}/report.json") as source:
        report = json.load(source)
    figures = report.get("figures")
    if not figures:
        sys.exit(f"{folder}/report.json has no figures")
    for figure in sorted(figures):
        print(f"{name},{figure},{figures[figure]}")
