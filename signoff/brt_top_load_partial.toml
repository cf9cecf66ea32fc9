# One channel per partition for the power variants of both levels
# The partial run writes LOAD 1 at cycle 3,968 and opens with its power
# phase, where the controllers send only the commands that the interface
# asks of them. The first retrainer read returns at 4,121, and channel 0 of
# each partition reaches the last point of its two sweeps at 4,648 and
# 5,192. The functional phase takes over at 5,192 with its own traffic,
# random payload and monitor data, and window reads. The window runs from
# 29 cycles after the first return to 32 before that boundary, 1,010 cycles
# with no AHB access.
[power]
workload = "test=partial"
from_ns = 4150
to_ns = 5160
