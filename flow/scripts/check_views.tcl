# ==============================================================================
# check_views.tcl  Hand-off views read back by OpenROAD
# ==============================================================================

source flow/scripts/common.tcl
source flow/scripts/signoff_parasitics.tcl

set check  $::env(VIEW_CHECK)
set views  $build_dir/views
set design $::env(DESIGN_NAME)
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

proc view_file {default} {
    if {[info exists ::env(VIEW_FILE)] && $::env(VIEW_FILE) ne ""} {
        return $::env(VIEW_FILE)
    }
    return $default
}

proc require {file} {
    if {![file exists $file] || [file size $file] == 0} {
        error "view $file is missing or empty"
    }
    return $file
}

# ------------------------------------------------------------------------------
# Ports of the netlist view
# ------------------------------------------------------------------------------
# The port bits are read from the declarations at the top of the netlist,
# which every other view must match.
proc netlist_ports {file} {
    set ports {}
    set stream [open [require $file]]
    set started 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction high low name]} {
            set started 1
            if {$high eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set ports "$name\[$bit\]" $direction
                }
            }
        } elseif {$started} {
            break
        }
    }
    close $stream
    if {![dict size $ports]} {
        error "no port declarations at the top of $file"
    }
    return $ports
}

set ports [netlist_ports $views/$design.v]
set signal_ports [dict filter $ports script {name direction} { expr {$direction ne "inout"} }]

# ------------------------------------------------------------------------------
# LEF abstract
# ------------------------------------------------------------------------------
proc check_abstract {file} {
    read_lef $::env(TECH_LEF)
    read_lef [require $file]
    set master ""
    foreach library [[ord::get_db] getLibs] {
        set found [$library findMaster $::design]
        if {$found ne "NULL"} {
            set master $found
        }
    }
    if {$master eq ""} {
        fault "$file defines no macro $::design"
        return
    }
    if {[$master getType] ne "BLOCK"} {
        fault "$file: $::design is of class [$master getType], not BLOCK"
    }
    if {[$master getWidth] <= 0 || [$master getHeight] <= 0} {
        fault "$file: $::design has no size"
    }

    set seen {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
        if {![dict size $layers]} {
            fault "$file: pin $name has no shape"
        }
        if {[dict exists $layers TopMetal2]} {
            fault "$file: pin $name has a shape on TopMetal2"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            if {[dict keys $layers] ne "TopMetal1"} {
                fault "$file: supply pin $name is on [dict keys $layers], not TopMetal1 alone"
            }
        } elseif {![dict exists $::signal_ports $name]} {
            fault "$file: pin $name is no port of the netlist"
        }
        dict set seen $name [$mterm getSigType]
    }
    foreach name [dict keys $::signal_ports] {
        if {![dict exists $seen $name]} {
            fault "$file: port $name has no pin"
        }
    }
    foreach {name type} {VDD POWER VSS GROUND} {
        if {![dict exists $seen $name] || [dict get $seen $name] ne $type} {
            fault "$file: no $type pin $name"
        }
    }

    set obstructed {}
    foreach box [$master getObstructions] {
        dict set obstructed [[$box getTechLayer] getName] 1
    }
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        if {![dict exists $obstructed $layer]} {
            fault "$file: no obstruction on $layer"
        }
    }
    if {[dict exists $obstructed TopMetal2]} {
        fault "$file: obstruction on TopMetal2, which belongs to the chip"
    }
    puts [format "abstract %s: %.2f x %.2f um, %d pins, obstructions on %s" $file \
        [microns_of [$master getWidth]] [microns_of [$master getHeight]] [dict size $seen] [join [dict keys $obstructed] " "]]
}

proc microns_of {dbu} {
    return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Liberty model and its port timing
# ------------------------------------------------------------------------------
# The model is instantiated in a wrapper and timed with the mode's SDC view.
# Budgets that count from a register inside the block are moved to the clock
# port by the mean clock arrival at that corner, which is where the model's
# arcs count from. The clock stays propagated. With an ideal clock OpenSTA
# takes the model's clock-tree arc on core_clk (2.31 ns at the slow corner)
# off every check, and every port differs from the block by about that.
#
# Every setup, hold and clock-to-output arc carries its own register's clock
# arrival, so the model can differ from the block only where it sees an
# output's net as one capacitance and the block sees the net's extracted RC
# tree. On release 1.0 that came to 3 ps at most (scan_out[0], 0.13 pF of
# net) at both corners, against a bound of 10 ps.
set model_bound 0.010

proc model_constraints {file mean} {
    set stream [open [require $file]]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#" ||
            [regexp {^(set_driving_cell|current_design)\M} $line]} {
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay)\s+(-?[\d.]+)\s+(.*)$} $line -> command value rest]} {
            if {[regsub {\s*-reference_pin\s+\[get_pins \{[^\}]*\}\]} $rest "" rest]} {
                set value [expr {$command eq "set_input_delay" ? $value + $mean : $value - $mean}]
            }
            set line "$command $value $rest"
        } elseif {[regexp {get_pins|get_cells|get_nets} $line]} {
            error "$file: line names an object inside the block: [string range $line 0 119]"
        }
        eval $line
    }
}

proc check_model {corner} {
    set library_file [require [view_file $::views/${::design}_$corner.lib]]
    read_lef $::env(TECH_LEF)
    read_lef [require $::views/$::design.lef]
    read_liberty $library_file
    set cell [get_lib_cells -quiet ${::design}_$corner/$::design]
    if {$cell eq ""} {
        fault "$library_file defines no cell $::design"
        return
    }
    foreach name [dict keys $::signal_ports] {
        if {[get_lib_pins -quiet ${::design}_$corner/$::design/$name] eq ""} {
            fault "$library_file: port $name is missing"
        }
    }

    # wrapper around the model
    set buses {}
    dict for {name direction} $::signal_ports {
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
        dict set buses $base direction $direction
        if {$bit ne ""} {
            dict lappend buses $base bits $bit
        }
    }
    set wrapper $::views/check/${::design}_top_$corner.v
    file mkdir [file dirname $wrapper]
    set stream [open $wrapper w]
    puts $stream "module ${::design}_top ([join [dict keys $buses] ", "]);"
    dict for {base info} $buses {
        set range ""
        if {[dict exists $info bits]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $info bits]]:0\] "
        }
        puts $stream "  [dict get $info direction] $range$base;"
    }
    puts $stream "  $::design u_block ([join [lmap base [dict keys $buses] { format ".%s(%s)" $base $base }] ", "]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper
    link_design ${::design}_top

    # block figures from views.tcl
    set stream [open [require $::views/${::design}_$corner.ports.txt]]
    set block {}
    set mean ""
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^mean_clock_arrival\s+(-?[\d.]+)$} $line -> mean]} {
            continue
        }
        if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)$} $line -> name setup hold nominal_setup nominal_hold]} {
            dict set block $name [list $setup $hold $nominal_setup $nominal_hold]
        } elseif {$line ne "" && [string index $line 0] ne "#"} {
            error "unparsed line in the port figures: $line"
        }
    }
    close $stream
    if {$mean eq "" || ![dict size $block]} {
        error "no port figures in $::views/${::design}_$corner.ports.txt"
    }

    model_constraints $::views/${::design}_func.sdc $mean

    set model {}
    foreach pass {derated nominal} {
        if {$pass eq "nominal"} {
            unset_timing_derate
        }
        foreach name [dict keys $block] {
            set port [get_ports $name]
            set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
            foreach delay {max min} {
                set path [lindex [find_timing_paths -path_delay $delay $side $port] 0]
                if {$path eq ""} {
                    fault "model $corner: port $name has no timed $delay path"
                    dict lappend model $name NaN
                } else {
                    dict lappend model $name [get_property $path slack]
                }
            }
        }
    }

    set lines {}
    lappend lines "Port paths at $corner, slack in ns: the block with sign-off's SPEF, and its model"
    lappend lines [format "%-18s %9s %9s %9s %9s %9s %9s %9s %9s" port "block" "model" "block" "model" "block" "model" "block" "model"]
    lappend lines [format "%-18s %19s %19s %19s %19s" "" "setup, derated" "hold, derated" "setup, nominal" "hold, nominal"]
    set worst 0.0
    set worst_path ""
    dict for {name figures} $block {
        lassign $figures setup hold nominal_setup nominal_hold
        lassign [dict get $model $name] model_setup model_hold model_nominal_setup model_nominal_hold
        lappend lines [format "%-18s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $name \
            $setup $model_setup $hold $model_hold $nominal_setup $model_nominal_setup $nominal_hold $model_nominal_hold]
        if {"NaN" in [dict get $model $name]} {
            continue
        }
        foreach {kind one} [list setup [expr {$model_nominal_setup - $nominal_setup}] hold [expr {$model_nominal_hold - $nominal_hold}]] {
            if {abs($one) >= $worst} {
                set worst [expr {abs($one)}]
                set worst_path "$name $kind"
            }
        }
    }
    lappend lines [format "largest nominal difference %.3f ns (%s)" $worst $worst_path]

    # The model's arcs leave out the derates, so only the nominal figures
    # must agree.
    if {$worst > $::model_bound} {
        lappend lines [format "MODEL DIFFERS: nominal port slack differs from the block's by %.3f ns at %s, more than %.3f ns" \
            $worst $worst_path $::model_bound]
    }
    puts [join $lines "\n"]
    set stream [open $::views/check/[file rootname [file tail $library_file]].model.txt w]
    puts $stream [join $lines "\n"]
    close $stream
    if {$worst > $::model_bound} {
        fault [format "model %s differs from the block by %.3f ns at %s" [file tail $library_file] $worst $worst_path]
    }
}

# ------------------------------------------------------------------------------
# Netlists and SPEF
# ------------------------------------------------------------------------------
proc read_cells {corner} {
    read_physical
    define_corners $corner
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}

proc check_netlist {corner} {
    read_cells $corner
    read_verilog [require [view_file $::views/$::design.v]]
    link_design $::design
    plain_names
    set count [llength [[ord::get_db_block] getInsts]]
    read_signoff_spef $corner [require $::views/${::design}_$corner.spef]
    set ::clock_tree_built 1
    read_sdc [require $::views/${::design}_func.sdc]
    puts [format "netlist at %s: %d instances, setup WNS %.3f ns, hold WNS %.3f ns with the func SDC view" $corner $count \
        [sta::worst_slack -max] [sta::worst_slack -min]]
}

# OpenROAD links cells by their signal pins and drops the supply connections
# of a Verilog netlist (STA-0201 on every VDD and VSS pin), so this read-back
# covers parsing, linking and the supply ports. The connections themselves
# are for the chip's LVS and power-aware simulation.
proc check_supply_netlist {corner} {
    read_cells $corner
    suppress_message STA 201
    read_verilog [require [view_file $::views/$::design.pg.v]]
    link_design $::design
    set block [ord::get_db_block]
    foreach name {VDD VSS} {
        if {[$block findBTerm $name] eq "NULL"} {
            fault "supply netlist has no port $name"
        }
    }
    puts "supply netlist: [llength [$block getInsts]] instances, VDD and VSS ports"
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
switch $check {
    lef     { check_abstract [view_file $views/$design.lef] }
    liberty { check_model $::env(VIEW_CORNER) }
    netlist { check_netlist $::env(VIEW_CORNER) }
    supply  { check_supply_netlist [lindex $::env(CORNERS) 0] }
    default { error "unknown view check $check" }
}

if {[llength $faults]} {
    error "view check $check failed with [llength $faults] faults"
}
puts "view check $check passed"
