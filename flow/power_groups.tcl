source flow/common.tcl
set_thread_count $::env(POWER_THREADS)
set out $::env(POWER_OUT)
file mkdir $out

# VIEWS
# The typical corner, which the workload's power is judged at.
set corner typ_1p20V_25C
read_timing_views
read_db $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach port [all_outputs] {
    set_load [expr {[string match dec_* [get_name $port]] ? 0.040 : 0.020}] $port
}

# ACTIVITY
# The file sets ::so::activity(NAME) to {transitions per second, duty}, with the hierarchy
# separator written as a dot and no escapes.
namespace eval ::so {}
source $::env(POWER_ACTIVITY)
set annotated 0
set missing {}
proc apply_activity {object name} {
    if {![info exists ::so::activity($name)]} { return 0 }
    lassign $::so::activity($name) rate duty
    set_power_activity -pins $object -density [expr {$rate * 1e-9}] -duty $duty
    return 1
}
foreach port [get_ports *] {
    set name [get_name $port]
    if {![info exists ::so::activity($name)]} { lappend missing $name; continue }
    lassign $::so::activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    incr annotated
}
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[apply_activity $pin $name]} { incr annotated } elseif {[get_property $pin direction] ne "internal"} {
        lappend missing $name
    }
}
puts "activity: $annotated pins and ports annotated, [llength $missing] without: [lrange $missing 0 9]"

# CLOCK NETWORK
# Traced from the clock ports through buffers, inverters and clock gates. Every register reached at
# its clock pin is a sink, and a cell's level is its depth in cells from the port.
set db_block [block]
set levels [dict create]
set kinds [dict create]
set clock_nets {}
set queue {}
foreach port {clk pclk} {
    lappend queue [list [[$db_block findBTerm $port] getNet] 0 $port]
}
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level domain
    lappend clock_nets [list [$net getName] $level $domain]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [string map {\\ {}} [$inst getName]]
        if {[dict exists $kinds $name]} continue
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict set kinds $name sram
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            dict set kinds $name tree
        } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
            dict set kinds $name gate
        } elseif {[regexp {^sg13g2_s?dfr} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            dict set kinds $name register
        } else {
            dict set kinds $name other
        }
        dict set levels $name [expr {$level + 1}]
        if {[dict get $kinds $name] in {tree gate}} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [expr {$level + 1}] $domain]
                }
            }
        }
    }
}
set counts [dict create]
dict for {name kind} $kinds { dict incr counts $kind }
puts "clock network: [llength $clock_nets] nets, $counts"

# CLOCK NETS
# Wire length and capacitance are read from the routed DEF and the parasitics by name.
set file [open $out/clock_nets.tsv w]
puts $file "net\tdomain\tlevel\tdriver\tcell\tloads\tregisters"
foreach item $clock_nets {
    lassign $item name level domain
    set net [$db_block findNet $name]
    set driver port
    set cell -
    set loads 0
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [string map {\\ {}} [[$iterm getInst] getName]]
            set cell [[[$iterm getInst] getMaster] getName]
        } elseif {[$iterm isInputSignal]} {
            incr loads
            set load [string map {\\ {}} [[$iterm getInst] getName]]
            if {[dict exists $kinds $load] && [dict get $kinds $load] eq "register"} { incr registers }
        }
    }
    puts $file [join [list [string map {\\ {}} $name] $domain $level $driver $cell $loads $registers] \t]
}
close $file

# GROUPS
proc plain {name} { string map {\\ {}} $name }

proc group_of {inst} {
    set name [plain [get_full_name $inst]]
    set master [get_property $inst ref_name]
    if {[dict exists $::kinds $name]} {
        return [dict get {sram sram tree tree gate gate register register other logic} [dict get $::kinds $name]]
    }
    if {[string match spare_* $name]} { return spare }
    if {[string match hold* $name] || [string match sg13g2_dlygate* $master]} { return hold }
    if {[regexp {^RM_IHPSG13} $master]} { return sram }
    if {[regexp {^sg13g2_(fill|decap|antenna)} $master]} { return fill }
    return logic
}

# POWER WITH THE WORKLOAD
set power [dict create]
foreach inst [sta::network_leaf_instances] {
    dict set power [plain [get_full_name $inst]] [sta::instance_power $inst [sta::cmd_scene]]
}

# POWER WITH HELD REGISTER DATA
# Every register's data pins are set still, so what remains of its internal power is its clock
# pin's. Reset pins keep their activity.
set registers [lmap inst [sta::network_leaf_instances] {
    if {[group_of $inst] ne "register"} continue
    set inst
}]
foreach inst $registers {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "internal"} continue
        if {[regexp {/(D|SCD|SCE|Q|Q_N)$} [get_full_name $pin]]} {
            set_power_activity -pins $pin -density 0 -duty 0
        }
    }
}
set clock_share [dict create]
foreach inst $registers {
    dict set clock_share [plain [get_full_name $inst]] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# TABLE
set file [open $out/groups.tsv w]
puts $file "instance\tcell\tgroup\tlevel\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock_internal_w"
foreach inst [sta::network_leaf_instances] {
    set name [plain [get_full_name $inst]]
    set level [expr {[dict exists $levels $name] ? [dict get $levels $name] : "-"}]
    set clock [expr {[dict exists $clock_share $name] ? [dict get $clock_share $name] : "-"}]
    puts $file [join [list $name [get_property $inst ref_name] [group_of $inst] $level \
        {*}[lrange [dict get $power $name] 0 3] $clock] \t]
}
close $file
puts "groups: [llength [sta::network_leaf_instances]] instances, [llength $registers] registers"
