read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set fault $::env(SCAN_FAULT)

# chain members by position, longest chains first
set members {}
set file [open $::env(SCAN_CHAINS_FILE)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "flop"} {
        dict lappend members [lindex $line 1] [lindex $line 4]
    }
}
close $file
set lengths {}
dict for {chain names} $members {
    lappend lengths [list $chain [llength $names]]
}
set chains [lmap entry [lsort -integer -decreasing -index 1 $lengths] {lindex $entry 0}]

set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}

proc member {chain fraction} {
    set names [dict get $::members $chain]
    set position [expr {int([llength $names] * $fraction)}]
    list [dict get $::instances [lindex $names $position]] [expr {$position + 1}]
}

proc next_scan_input {inst} {
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
    }
    error "break_chain: nothing follows [$inst getName]"
}

proc tie {block master_name pin name} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block ${name}_net]
    [$inst findITerm $pin] connect $net
    return $net
}

proc reconnect {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

switch $fault {
    cut {
        # one scan input tied low halfway along the longest chain
        set chain [lindex $chains 0]
        lassign [member $chain 0.5] inst position
        reconnect [$inst findITerm SI] [tie $block TIELOx1_ASAP7_75t_R L break_cut]
        puts "break_chain: cut chain $chain at position $position ([$inst getName])"
    }
    swap {
        # two flip-flops of two chains trade places, so lengths stay equal
        set first_chain [lindex $chains 1]
        set second_chain [lindex $chains 2]
        lassign [member $first_chain 0.33] first first_position
        lassign [member $second_chain 0.66] second second_position
        set first_input [[$first findITerm SI] getNet]
        set second_input [[$second findITerm SI] getNet]
        set after_first [next_scan_input $first]
        set after_second [next_scan_input $second]
        reconnect [$first findITerm SI] $second_input
        reconnect [$second findITerm SI] $first_input
        reconnect $after_first [[$second findITerm QN] getNet]
        reconnect $after_second [[$first findITerm QN] getNet]
        puts "break_chain: swapped chain $first_chain position $first_position\
            with chain $second_chain position $second_position"
    }
    sram {
        # chip and write enable of one bank held high, as if the wrapper
        # did not gate them with scan_en
        set macro [dict get $instances {g_bank[6].u_bank.u_sram.u_macro}]
        set high [tie $block TIEHIx1_ASAP7_75t_R H break_sram]
        reconnect [$macro findITerm ce_in] $high
        reconnect [$macro findITerm we_in] $high
        puts "break_chain: chip and write enable of [$macro getName] tied high"
    }
    default {
        error "break_chain: unknown fault $fault"
    }
}

write_verilog $::env(SCAN_BROKEN_VERILOG)
