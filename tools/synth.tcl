lassign $argv out sdc
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count 8

# LIBRARIES
# The SRAMs' views come from the PDK, whose Liberty gives the read data's capacitance limit in the
# file's own unit, unlike the platform's copies.
proc view {kind name suffix} {
    foreach folder [list $::sram $::platform] {
        set file $folder/$kind/$name$suffix
        if {[file exists $file]} { return $file }
    }
    error "no $kind view of $name"
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros { read_liberty [view lib $macro _slow_1p08V_125C.lib] }
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros { read_lef [view lef $macro .lef] }

# CELLS
# Scan twins are left to the scan swap after the floorplan, delay cells to hold repair, and
# clock gates to the RTL, which instantiates every one it needs. The scan flop with set and
# clear stays usable, since no plain flop has a set and a flop with a clear would have to hold
# the complement.
set_dont_use {sg13g2_sdfrbp* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dfrbp_2}

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that sign-off's register-by-register
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# Modules are kept only to count cells by unit: logic is still optimised across their borders,
# and the netlist is written flat, its cell names prefixed with their instance path.
set_keep_hierarchy -all -across
read_rtl -top kosciuszko $sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
write_netlist -flat -paths $out/kosciuszko.v
