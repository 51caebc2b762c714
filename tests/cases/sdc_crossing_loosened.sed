s/^set_max_delay 6\.5 \(-ignore_clock_latency -from \[get_clocks clk\] -to \[get_clocks pclk\]\)/set_max_delay 8.0 \1/
