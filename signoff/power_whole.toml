# the whole workload run, the figure of release 1.2's sign-off
[power]
workload = "test=workload"
