# Level arosa_ppe: the block of releases 1.0 to 1.3

# Outline
# The outline was fixed at RTL freeze: the core held the synthesized standard cells and the 19
# macros at 58% utilization, with a height of twice the width. The die adds a margin on every
# side for the pins, twice as wide above and below, so that it is 154.17 x 308.34 um.
CORE_WIDTH      = 152.01
CORE_HEIGHT     = 304.02
CORE_UTIL       = 0.58
CORE_ASPECT     = 2.0
CORE_MARGIN     = 1.08
DIE_WIDTH       = 154.17
DIE_HEIGHT      = 308.34
PIN_ORDER       = flow/arosa_ppe.pin_order

# North band macros
# Gaps beside the north band macros are kept at 14 um of rows or more, so every row piece gets a tap.
WINDOW_WEST_GAP = 18
PEAK_LIST_GAP   = 18
PEAK_LIST_NORTH_GAP = 16

# Placement
PLACE_DENSITY   = 0.70
# Clock gates whose gated net keeps the weight 1 in the timing-driven placement: none here.
GATE_NET_UNWEIGHTED =
# Placement guides (instance pattern and floorplan region): none here.
PLACE_GUIDES =

# Picture for the README (make readme_image)
README_IMAGE = doc/layout.png
