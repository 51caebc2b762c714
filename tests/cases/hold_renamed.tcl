# EVERY BUFFER NAMED AS A HOLD BUFFER
foreach inst [[block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match hold* [$inst getName]]} {
        $inst rename hold_[$inst getName]
    }
}
