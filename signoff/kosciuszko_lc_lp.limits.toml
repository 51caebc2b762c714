# Kosciuszko-MD low-cost derivative, low-power grade: A1's function at 118 MHz on A0's outline and pins, under stepping B's limits

kind = "block"
kit = "ihp-sg13g2"
cells = 56000                      # ceiling: twice the first planned 28,000 cells after scan

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_slew_ns = 0.75                 # core nets, from stepping B on
max_delay_ns = 8.0                 # crossings between clk and pclk, and the asynchronous resets

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.474                  # 118 MHz
uncertainty_ns = [0.06, 0.25]      # hold 60 ps from stepping B on

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0                   # APB, 50 MHz, asynchronous to clk
uncertainty_ns = [0.06, 0.25]      # hold 60 ps from stepping B on

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0                   # scan shift, 25 MHz
uncertainty_ns = [0.06, 0.25]      # hold 60 ps from stepping B on

# PORTS, FUNCTIONAL MODE
[[timing.port]]
name = ["cand_*", "cost_*"]        # west: candidate write-in and costs
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["ref_*"]                   # north: reference samples
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["dec_*"]                   # east: decisions to the entropy coder
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 40.0

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]   # south: APB
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[timing.port]]
name = ["*"]                       # clocks, resets and scan ports in functional mode
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# PORTS, SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# GOALS
[[goal]]
figure = "bench_ctu_cycles"        # longest CTU period of the workload run; 1080p60 at 118 MHz allows 3,856
max = 3850

[[goal]]
figure = "bench_copy_fetch_cycles"  # the block's own copy and fetch cycles for the longest CTU
max = 2200                          # the specification's figure for one reference set in flight (REF_SETS = 1)

# POWER
[[goal]]
figure = "power_mw"                # workload run at the typical corner: 8% under A0's 28.66 mW, 224 pJ a cycle at 118 MHz
max = 26.4

# OUTLINE
[[goal]]
figure = "die_area_um2"            # A0's outline, 1372.32 x 1753.92 um, so the part drops into A0's place
max = 2407000
