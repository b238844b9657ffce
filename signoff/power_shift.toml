# the macros are idle in shift, and their Liberty leakage (0.13 mW) already exceeds
# the specification's 0.1 mW, so nothing is added
[power]
mode = "shift"
workload = "test=shift_random,seed=1"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
