# Region constants in the layout of constraints/floorplan.py, for the shell comparison test

CORE_X0, CORE_X1 = 13, 113
CORE_Y0, CORE_Y1 = 6, 89
CORE_UNITS = ("probe_",)

SHELL_REGIONS = (
    ("sweep", (0, 0, 62, 5), ("word",)),
    ("host", (63, 0, 126, 5), ("count",)),
)
