# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by location
# ==============================================================================

source flow/scripts/common.tcl

open_stage 3_1_global_place

set chains $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Scan flip-flops
# ------------------------------------------------------------------------------
set flops {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
        set box [$inst getBBox]
        lappend flops [list $inst [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                                  [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
if {[llength $flops] < $chains} {
    error "only [llength $flops] scan flip-flops for $chains chains"
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# The flip-flops are split west to east into stripes of equal count, one for
# each chain, so chain 0 lies furthest west like its pins. Each chain runs
# north through the west half of its stripe and back south through the east
# half, which starts and ends it near the scan pins on the south edge.
set flops [lsort -real -index 1 $flops]
set total [llength $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set stripe [lrange $flops $first $last]
    set middle [expr {[llength $stripe] / 2}]
    set north  [lsort -real -increasing -index 2 [lrange $stripe 0 [expr {$middle - 1}]]]
    set south  [lsort -real -decreasing -index 2 [lrange $stripe $middle end]]
    lappend order [concat $north $south]
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

proc attach {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set enable [[[block] findBTerm scan_en] getNet]
set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]

set report [open $reports_dir/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set previous [[[block] findBTerm scan_in\[$chain\]] getNet]
    set position 0
    foreach flop [lindex $order $chain] {
        set inst [lindex $flop 0]
        attach $inst SCE $enable
        attach $inst SCD $previous
        set previous [output_net $inst]
        puts $report "$chain $position [$inst getName]"
        incr position
    }

    # The RTL ties each scan output low. The tie goes, and a buffer from
    # the last flip-flop drives the port, whose net may already serve a
    # functional load or another port.
    set port_net [[[block] findBTerm scan_out\[$chain\]] getNet]
    foreach iterm [$port_net getITerms] {
        set driver [$iterm getInst]
        if {[[$driver getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
            error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
    }
    set buffer [odb::dbInst_create [block] $buffer_master scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    lassign [[lindex $flop 0] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}
close $report

set stream [open $reports_dir/scan.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    puts $stream [format "chain %d  %5d flip-flops" $chain [llength [lindex $order $chain]]]
}
close $stream
puts [exec cat $reports_dir/scan.txt]

global_connect
save_stage 3_2_scan
