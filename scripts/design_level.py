#!/usr/bin/env python3
"""Print one setting of a level from its design description: lanes, period or sdc MODE."""
import json
import sys

design = json.load(open(sys.argv[1]))
item = sys.argv[2]
if item == "lanes":
    # The lane count reaches the RTL, the model and the bench as one define, 4 when unset.
    defines = design.get("defines") or {}
    print(int(defines.get("WITNEY_DAN_LANES", 4)))
elif item == "period":
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
    if len(clocks) != 1:
        sys.exit(f"{sys.argv[1]}: no single clk_core clock")
    print(clocks[0]["period_ns"])
elif item == "sdc":
    files = [path for path in design["flow"]["sdc"] if path.endswith(f"_{sys.argv[3]}.sdc")]
    if len(files) != 1:
        sys.exit(f"{sys.argv[1]}: no single constraints file for mode {sys.argv[3]}")
    print(files[0])
else:
    sys.exit(f"unknown item {item}")
