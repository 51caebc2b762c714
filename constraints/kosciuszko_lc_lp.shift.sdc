source /opt/signoff/sdc.tcl

# LOW-POWER GRADE, SCAN SHIFT MODE
# A0's scan shift mode, which is stepping B's (hold uncertainty 60 ps, transition 0.75 ns). scan_en
# holds every clock gate open through its test enable, so the gated banks shift on every edge like
# the rest of their chains.

# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]

# MODE
# Scan shift: every flop takes its scan input, clock gates are forced open and the reset
# synchronizers are bypassed.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS, LOADS AND LIMITS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_load 0.040 [get_ports {dec_valid dec_data[*]}]
set_max_transition 0.75 [current_design]

# ON-CHIP VARIATION
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CORE CLOCK PORTS
set core [at_mean_arrival clk]

set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_in [get_ports [concat cand_valid {cand_data[*]} {cand_word[*]} cand_last cost_valid {cost_data[*]} \
    ref_ready dec_ready [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]]
set core_out [get_ports [concat cand_ready cost_ready ref_valid {ref_data[*]} ref_last dec_valid {dec_data[*]} \
    [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# APB CLOCK PORTS
set bus [at_mean_arrival pclk]

set bus_in [get_ports {psel penable pwrite paddr[*] pwdata[*] scan_in[16]}]
set bus_out [get_ports {prdata[*] pready pslverr scan_out[16]}]
set_input_delay {*}$bus -max 10.0 $bus_in
set_input_delay {*}$bus -min 0.0 $bus_in
set_output_delay {*}$bus -max 10.0 $bus_out
set_output_delay {*}$bus -min 0.0 $bus_out

# RESETS
# The test bypass takes both resets straight to the clear pins, asynchronously to the shift
# clocks. The bound keeps those wires within 8 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# Each chain holds one domain, so no shift path crosses. Functional crossings that the data
# pins still show are bounded as in functional mode, with hold unchecked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
