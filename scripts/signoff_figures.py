# -----------------------------------------------------------------------------
# signoff_figures.py : figures of sign-off runs into runs/signoff.csv
# -----------------------------------------------------------------------------
# python3 scripts/signoff_figures.py NAME=build/signoff/DIR ... > runs/signoff.csv

import json
import sys

# The figures that sign-off prints at the end of a run, which its record
# check compares with this file
RECORDED = ("bench_beam_latency_cycles", "bench_turnaround_cycles", "bench_cycles",
            "bench_turnaround_stride4_cycles", "bench_turnaround_stride2_cycles",
            "bench_turnaround_grouped_cycles", "synth_cells", "die_area_um2", "core_area_um2",
            "cell_area_um2", "wire_length_um", "power_mw", "period_ns", "setup_slack_ns",
            "hold_slack_ns", "timed_endpoints", "exceptions", "excepted_endpoints")

print("name,figure,value")
for argument in sys.argv[1:]:
    name, folder = argument.split("=", 1)
    with open(f"{folder}/report.json") as source:
        report = json.load(source)
    figures = report.get("figures")
    if not figures:
        sys.exit(f"{folder}/report.json has no figures")
    for figure in sorted(figures):
        if figure in RECORDED:
            print(f"{name},{figure},{figures[figure]}")
