# Idle load for the power variants of both levels
# ENABLE 1 and LOAD 0 from cycle 128, with no controller traffic of its
# own, until the run ends at 1,682.
[power]
workload = "test=idle"
from_ns = 300
to_ns = 1600
