# UNPLACED FLOPS ADDED, ABOUT 2% OF THE CORE
set master [[ord::get_db] findMaster sg13g2_dfrbp_2]
for {set index 0} {$index < 1000} {incr index} {
    odb::dbInst_create [block] $master extra_flop_$index
}
