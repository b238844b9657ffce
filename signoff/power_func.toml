# the specification's 3.0 mW for an active 256x128 macro, less the 2.95 mW that its
# Liberty already gives when clocked every cycle; a 256x32 macro's Liberty power is
# taken as it is until a run gives its figure
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x128 = 0.05
