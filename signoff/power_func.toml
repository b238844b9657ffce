[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeram_256x128 = 0.05
macro_mw.fakeram7_256x32 = 0.0
