source /opt/signoff/sdc.tcl

# FAST GRADE, FUNCTIONAL MODE
# The derivative at 148.5 MHz: stepping B's functional mode (hold uncertainty 60 ps, transition
# 0.75 ns) with clk at 6.734 ns, and the crossings and reset inputs bounded at 6.5 ns. Port budgets
# stay in nanoseconds, so each port path has 1.74 ns less inside the block than at 118 MHz.

# CLOCKS
create_clock -name clk -period 6.734 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.06 [all_clocks]

# MODE
# Functional mode: the scan enable and the reset synchronizers' test bypass are held low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# CORE CLOCK INTERFACES
set core [at_mean_arrival clk]

set west_in [get_ports {cand_valid cand_data[*] cand_word[*] cand_last cost_valid cost_data[*]}]
set west_out [get_ports {cand_ready cost_ready}]
set_input_delay {*}$core -max 3.8 $west_in
set_input_delay {*}$core -min 0.0 $west_in
set_output_delay {*}$core -max 3.8 $west_out
set_output_delay {*}$core -min 0.0 $west_out

set north_in [get_ports ref_ready]
set north_out [get_ports {ref_valid ref_data[*] ref_last}]
set_input_delay {*}$core -max 4.2 $north_in
set_input_delay {*}$core -min 0.0 $north_in
set_output_delay {*}$core -max 4.2 $north_out
set_output_delay {*}$core -min 0.0 $north_out

set east_in [get_ports dec_ready]
set east_out [get_ports {dec_valid dec_data[*]}]
set_input_delay {*}$core -max 4.6 $east_in
set_input_delay {*}$core -min 0.0 $east_in
set_output_delay {*}$core -max 4.6 $east_out
set_output_delay {*}$core -min 0.0 $east_out

set clk_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
set core_scan_in [get_ports [lmap chain $clk_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $clk_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 4.2 $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max 4.2 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out

# APB CLOCK INTERFACE
set bus [at_mean_arrival pclk]

set apb_in [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_out [get_ports {prdata[*] pready pslverr}]
set_input_delay {*}$bus -max 8.0 $apb_in
set_input_delay {*}$bus -min 0.0 $apb_in
set_output_delay {*}$bus -max 8.0 $apb_out
set_output_delay {*}$bus -min 0.0 $apb_out

set_input_delay {*}$bus -max 4.2 [get_ports {scan_in[16]}]
set_input_delay {*}$bus -min 0.0 [get_ports {scan_in[16]}]
set_output_delay {*}$bus -max 4.2 [get_ports {scan_out[16]}]
set_output_delay {*}$bus -min 0.0 [get_ports {scan_out[16]}]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer, so their ports
# have no budget. The bound keeps the wire to every clear pin within 6.5 ns, under one period of clk.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# The two clocks are asynchronous. Every crossing goes through a synchronizer or is a word held
# stable during its handshake, so only the wire delay is bounded and hold is not checked. The
# bound is under one period of clk, so a synchronizer's first stage sees the word settled within a
# period, and a held word is captured at least two periods of clk after it was launched.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
