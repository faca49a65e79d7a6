# The sensor's exit window of release 1.2, made as a metal-only ECO on the routed top of
# release 1.1 (Pauraque-IFU specification, section Sensor exit window). This file is the
# one place that sets the window: the plan, the ECO stage, the floorplan and bus-plan
# checks and the hand-off LEF and its check read the box from here. Lengths in um.

# The sensor's wires that the window is sized for: signal wires at the kit's minimum
# width and a supply pair at twice that width, which climb from the entry layer inside the
# keep-out through a via stack each to the exit layer and leave on it, north or south,
# between the block's straps on that layer. Each stack takes a track of its own on the
# stack layer, the highest horizontal layer below the exit layer.
[sensor]
signal_wires = 16
supply_wires = 2
supply_width_factor = 2
entry_layer = "M3"
exit_layer = "M9"
stack_layer = "M8"

[window]
# [x1, y1, x2, y2]: chosen by make window-plan (scripts/window_plan.py) on the routed
# top of release 1.1 as the candidate that the fewest nets of the block cross
box = [125.040, 89.220, 126.600, 90.780]
# the routing blockage of the ECO'd top: these layers and the cuts between them
blocked_layers = ["M4", "M5", "M6", "M7", "M8"]
blocked_cuts = ["V4", "V5", "V6", "V7"]
# where the block has no metal inside the window
clear_layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8"]
# what the hand-off LEF opens over the window, beside the keep-out's M1 to M3
lef_open = ["M4", "M5", "M6", "M7", "M8", "V3", "V4", "V5", "V6", "V7", "V8"]

[search]
# candidate boxes of the plan: the window's size, moved in these steps over the
# keep-out wherever it is clear of the straps on the blocked layers and lies between
# the straps of the exit layer
step = 0.048
