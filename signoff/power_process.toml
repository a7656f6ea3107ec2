[power]
workload = "test=workload"
from_ns = "process_start_ns"
to_ns = "process_end_ns"
