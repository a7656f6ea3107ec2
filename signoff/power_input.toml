# the bench has released the resets and enabled the encoder over the register ring before
# the first bit of frame 0 is played, at about 13.6 us, so from 20 us until
# process_start_ns only the framer works
[power]
workload = "test=workload"
from_ns = 20000
to_ns = "process_start_ns"
