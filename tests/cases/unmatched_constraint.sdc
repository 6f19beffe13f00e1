source constraints/m13_slice.sdc

set_max_delay 5.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_cells u_config.u_missing_sync.stage1*]
