# One channel per partition for the power variants of both levels
# LOAD 1 from cycle 3,968. Channel 0 of each partition sweeps both
# pseudo-channels from about 4,110 to 5,629 ns. The window holds that set
# alone, before channel 1 takes over and the window reads begin.
[power]
workload = "test=partial"
from_ns = 4150
to_ns = 5620
