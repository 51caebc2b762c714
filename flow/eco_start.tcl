source flow/eco_common.tcl
set routed $::env(FLOW_INPUT)
set out $::env(FLOW_OUTPUT)

read_db $routed

# CUT RESISTANCE
# The layout stages set the platform's estimate per cut (2 ohm on Via1 to Via4), and the database
# keeps it, so the extraction of stepping A gives long nets far less slew than sign-off finds
# (0.51 against 0.85 ns at one scan enable pin). The ECO starts from the technology's own values.
restore_cut_resistance

write_db $out
