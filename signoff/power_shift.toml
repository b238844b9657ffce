[power]
mode = "shift"
workload = "test=shift_random"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeram_256x128 = 0.0
macro_mw.fakeram7_256x32 = 0.0
