# power and static drop of one fault-free memory test run, on the level's layout and limits
include = ["signoff/galium_acq_eco2.toml"]

[power]
workload = "+test=mbist_power +seed=1"
from_ns = "mbist_run_start_ns"
to_ns = "mbist_run_end_ns"
