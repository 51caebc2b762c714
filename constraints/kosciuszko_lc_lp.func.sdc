source /opt/signoff/sdc.tcl

# LOW-POWER GRADE, FUNCTIONAL MODE
# A0's functional mode, which is stepping B's (hold uncertainty 60 ps, transition 0.75 ns), at
# 118 MHz. The enables of the clock gates are timed at each gate's latch by the library's setup and
# hold checks on GATE and SCE against the gate's own clock pin, and no exception below reaches
# them. Their sources are the crossbar's hit terms, the skid buffers' input handshakes and the
# load terms of A0's own gates, all in clk.

# CLOCKS
create_clock -name clk -period 8.474 [get_ports clk]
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
# have no budget. The bound keeps the wire to every clear pin within 8 ns.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# The two clocks are asynchronous. Every crossing goes through a synchronizer or is a word held
# stable during its handshake, so only the wire delay is bounded and hold is not checked.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
