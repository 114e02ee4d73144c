# ==============================================================================
# buffer_chains.tcl  Removal of repair_timing's buffer chains
# ==============================================================================

# repair_timing can leave a series of single-strength buffers on a side
# branch of a critical net (runs T2 and T5: 20 to 60 rebuffer cells in a row
# between one gate and its loads), which then becomes the worst path itself.
# A chain of at least min_length such buffers, each driving only the next, is
# taken out whole.
proc remove_buffer_chains {min_length} {
    set chained {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match rebuffer* [lindex [split [$inst getName] /] end]] || [chain_next $inst] eq ""} {
            continue
        }
        set driver [chain_previous $inst]
        if {$driver ne "" && [chain_next $driver] ne ""} {
            continue
        }
        set chain [list $inst]
        set next [chain_next $inst]
        while {$next ne ""} {
            lappend chain $next
            set next [chain_next $next]
        }
        if {[llength $chain] >= $min_length} {
            lappend chained {*}[lmap inst $chain {$inst getName}]
        }
    }
    if {[llength $chained]} {
        remove_buffers {*}$chained
    }
    puts "buffer chains: [llength $chained] buffers removed"
    return [llength $chained]
}

proc single_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [$cell is_buffer]}]
}

# the rebuffer cell that inst drives alone, or nothing
proc chain_next {inst} {
    if {![single_buffer $inst]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                lappend loads [$load getInst]
            }
        }
        set load [lindex $loads 0]
        if {[llength $loads] == 1 && [llength [[$iterm getNet] getBTerms]] == 0 &&
            [string match rebuffer* [lindex [split [$load getName] /] end]] && [single_buffer $load]} {
            return $load
        }
    }
    return ""
}

proc chain_previous {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            foreach driver [[$iterm getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set previous [$driver getInst]
                    if {[string match rebuffer* [lindex [split [$previous getName] /] end]]} {
                        return $previous
                    }
                }
            }
        }
    }
    return ""
}
