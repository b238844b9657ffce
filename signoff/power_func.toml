# the specification's 3.0 and 1.5 mW for an active macro, less the Liberty power of the
# least active instance in the function workload (0.43 mW for a 256x128, 1.47 mW for a
# 256x32, power/instances.tsv of the run on the layout of 5d5b8ac)
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x128 = 2.57
macro_mw.fakeram7_256x32 = 0.03
