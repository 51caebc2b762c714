lassign $argv block_file standalone_file label block_sdc standalone_sdc
if {$label eq ""} { error "usage: sdc_pessimism.tcl PORTS.tsv STANDALONE.tsv LABEL \[BLOCK.sdc HANDOFF.sdc\]" }

set groups {
    candidate {cand_valid cand_ready cand_data cand_word cand_last}
    cost {cost_valid cost_ready cost_data}
    reference {ref_valid ref_ready ref_data ref_last}
    decision {dec_valid dec_ready dec_data}
    APB {psel penable pwrite paddr pwdata prdata pready pslverr}
    resets {rst_n presetn}
    scan {scan_en test_mode scan_in scan_out}
}
proc group_of {port} {
    regsub {\[[0-9]+\]$} $port {} base
    dict for {group bases} $::groups { if {$base in $bases} { return $group } }
    error "port $port is in no interface group"
}

proc slacks {path} {
    set file [open $path]
    set header [split [gets $file] \t]
    if {[lindex $header 8] ne "slack"} { error "no slack column in $path" }
    set found {}
    while {[gets $file line] >= 0} {
        lassign [split $line \t] port direction check edge clock - - - slack
        dict set found [list $port $direction $check $edge $clock] $slack
    }
    close $file
    if {![dict size $found]} { error "no port times in $path" }
    return $found
}

# The pessimism of a path is its slack with the block's own SDC less its slack with the hand-off
# SDC. A negative figure would be optimism, which the hand-off SDC must never have.
set own [slacks $block_file]
set standalone [slacks $standalone_file]
if {[lsort [dict keys $own]] ne [lsort [dict keys $standalone]]} { error "$label: the two reports time different port paths" }
set worst {}
dict for {key slack} $own {
    lassign $key port direction check
    set side [expr {$check in {setup max} ? "setup" : "hold"}]
    set group [list [group_of $port] $direction $side]
    set pessimism [expr {$slack - [dict get $standalone $key]}]
    if {![dict exists $worst $group] || $pessimism > [lindex [dict get $worst $group] 0]} { dict set worst $group [list $pessimism $port] }
    if {![dict exists $worst least] || $pessimism < [lindex [dict get $worst least] 0]} { dict set worst least [list $pessimism $port] }
}
puts "$label: slack lost by the hand-off SDC, largest for each group (ps)"
foreach group [lsort [dict keys $worst]] {
    if {$group eq "least"} continue
    lassign [dict get $worst $group] pessimism port
    puts [format "  %-10s %-4s %-6s %7.1f  %s" {*}$group [expr {$pessimism * 1000}] $port]
}
lassign [dict get $worst least] pessimism port
puts [format "  least over all ports %.1f ps (%s)" [expr {$pessimism * 1000}] $port]
if {$pessimism < -0.0005} { puts "FAIL $label: the hand-off SDC is optimistic at $port"; exit 1 }

# EXCEPTIONS
# Given the two SDCs, every exception of the block's own must stand in the hand-off SDC as it is,
# and each must follow a comment that gives its reason.
if {$block_sdc eq ""} exit
proc lines_of {path} {
    set file [open $path]
    set text [read $file]
    close $file
    split $text \n
}
set exception {^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\s}
set handoff [lmap line [lines_of $standalone_sdc] { string trim $line }]
set count 0
set previous ""
foreach line [lines_of $block_sdc] {
    if {![regexp $exception $line]} {
        if {[string trim $line] ne ""} { set previous $line }
        continue
    }
    incr count
    if {![string match "#*" [string trim $previous]]} { puts "FAIL $label: no reason above '$line'"; exit 1 }
    if {[string trim $line] ni $handoff} { puts "FAIL $label: the hand-off SDC lacks '$line'"; exit 1 }
    puts "  exception kept: [string trim $line]"
}
if {!$count} { puts "FAIL $label: no exception in $block_sdc"; exit 1 }
