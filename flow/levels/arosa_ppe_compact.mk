# Level arosa_ppe_compact: the compact derivative of release 1.4
# The same RTL, constraints, pin order and scan structure as arosa_ppe on a smaller outline.

# Outline
# The die area goal is 85% of the block's die, at most 40,406.3 um2, twice as tall as wide. With
# the block's margins (1.08 um at the sides, 2.16 um above and below), a core on the row grid
# (0.27 um rows, 0.054 um sites) that keeps the 2:1 ratio has a width of a whole number of rows;
# 139.86 um is the widest within the goal: die 142.02 x 284.04 um, 40,339.4 um2. The release 1.3
# netlist fills it to 66.65%, the derivative's starting utilization. The choice is the outline's
# run record (runs/compact_01_outline.rst).
CORE_WIDTH      = 139.86
CORE_HEIGHT     = 279.72
CORE_UTIL       = 0.6665
CORE_ASPECT     = 2.0
CORE_MARGIN     = 1.08
DIE_WIDTH       = 142.02
DIE_HEIGHT      = 284.04
PIN_ORDER       = flow/arosa_ppe_compact.pin_order

# North band macros
# The block's gaps, which keep every row piece beside a table at 14 um or more, so it gets a tap.
WINDOW_WEST_GAP = 18
PEAK_LIST_GAP   = 18
PEAK_LIST_NORTH_GAP = 16

# Placement
PLACE_DENSITY   = 0.70
# Clock gates whose gated net keeps the weight 1 in the timing-driven placement. The lane gate
# clocks both lanes, one in each channel; with the weight its net pulled both into the west channel
# (1,527 of its 1,720 registers), and the east half's lane then wired across the inner bank
# columns to its crossbar half (the hot spot at the columns' edges in release 1.3's congestion).
GATE_NET_UNWEIGHTED = *u_lane_gate*
# Placement guides (instance pattern and floorplan region, flow/place_regions.tcl). Each half of the
# FFT core, its lane and its half of the crossbar, stays in the channel beside its banks, as the
# plan places them.
PLACE_GUIDES = u_fft_core.g_half??0??.* west_channel u_fft_core.g_half??1??.* east_channel

# Picture for the README (make readme_image)
README_IMAGE = doc/layout_compact.png
