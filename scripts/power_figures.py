#!/usr/bin/env python3
"""The power figures of two sign-off runs side by side: the whole block, the
SRAMs' views with their fixed share, and the standard cells by kind."""
import json
import sys

FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw", "workload_energy_nj"]

runs = []
for path in sys.argv[1:3]:
    try:
        figures = json.load(open(path))["figures"]
        runs.append({name: float(figures[name]) for name in FIGURES})
    except (OSError, KeyError, ValueError, TypeError) as error:
        sys.exit("power figures: FAIL: %s: %s" % (path, error))
print("%-28s %12s %12s %9s" % ("figure", "before", "after", "change"))
for run in runs:
    run["standard_cell_power_mw"] = run["power_mw"] - run["macro_power_mw"]
for name in FIGURES + ["standard_cell_power_mw"]:
    before, after = runs[0][name], runs[1][name]
    change = 100.0 * (after - before) / before if before else 0.0
    print("%-28s %12.3f %12.3f %8.1f%%" % (name, before, after, change))
