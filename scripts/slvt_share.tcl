# design, unless the caller has loaded one
if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(ODB)
}

# Fill, decap and tap cells come in the primary Vt and would dilute the
# share, so only cells with a function are counted.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        error "slvt_share: $name is not an ASAP7 standard cell"
    }
    dict incr counts $flavour
    incr total
}
if {$total == 0} {
    error "slvt_share: no standard cells"
}

dict for {flavour count} $counts {
    puts [format "cells_%s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "slvt_share_pct %.2f" $share]
if {$share > 25.0} {
    error [format "slvt_share: SLVT is %.2f%% of %d cells, above 25%%" $share $total]
}
