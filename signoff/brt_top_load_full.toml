# Full load for the power variants of both levels
# All 16 channels probe at LOAD 4 from cycle 20,608, and sweeps end at about
# 21,289, 21,833 and 22,377 ns. The window lies inside those sweeps, because
# the setup before them and the checks after them take most of the run.
[power]
workload = "test=workload"
from_ns = 20900
to_ns = 22300
