# ==============================================================================
# count_cells.tcl  Cell counts of the synthesised netlist
# ==============================================================================

source flow/scripts/common.tcl

read_libraries
read_physical
read_verilog $build_dir/1_synth.v
link_design $::env(DESIGN_NAME)

set counts [cell_counts]

# Synthesis leaves one tie cell for each module. The floorplan gives every
# tied pin its own, so the pins are counted here as well.
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tied_pins 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $tie_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            incr tied_pins [expr {[llength [$net getITerms]] - 1}]
        }
    }
}

set file $reports_dir/synth_cells.txt
report_cell_counts $counts $file "Synthesised netlist $build_dir/1_synth.v, PEAK_DEPTH $::env(PEAK_DEPTH)"
set stream [open $file a]
puts $stream [format "  %-30s %12s" "tied pins" $tied_pins]
close $stream
puts [format "  %-30s %12s" "tied pins" $tied_pins]
