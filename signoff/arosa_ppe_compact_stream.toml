# Power of the arosa_ppe_compact level over the workload's streaming window
# The locked bench prints FIGURE load_end_ns once the tables have loaded; the window runs from there
# to the end of the workload. Everything else is the block's configuration, so that the power check
# measures this window as it measures the whole run. Run it with --only power and an --out of its own.
include = ["signoff/arosa_ppe_compact.toml"]
name = "arosa_ppe_compact_stream"

[power]
from_ns = "load_end_ns"
