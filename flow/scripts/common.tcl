# ==============================================================================
# common.tcl  Views, constraints and database helpers for every stage
# ==============================================================================

set_thread_count $::env(NUM_CORES)

set build_dir   build/$::env(DESIGN_NAME)
set reports_dir $build_dir/reports
file mkdir $reports_dir

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
proc read_libraries {} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach library $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $library
        }
    }
}

proc read_physical {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
}

# A stage opens the previous stage's database with its libraries and the
# implementation constraints.
proc open_stage {name} {
    read_libraries
    read_db $::build_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# OpenSTA only warns when a constraint names nothing. The flow stops instead,
# so that a renamed port or pin never leaves a path unconstrained.
proc read_constraints {} {
    set sdc $::env(SDC_FILE)
    tee -variable messages -quiet "read_sdc $sdc"
    puts -nonewline $messages
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
            error "constraints in $sdc: $line"
        }
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
}

# ------------------------------------------------------------------------------
# Parasitics by corner
# ------------------------------------------------------------------------------
# Sign-off times the slow corner with the maximum RC and the fast corner with
# the minimum RC of the kit. On the routed run R2 its corner extractions
# differed from the nominal one by exactly these factors on every net, coupling
# included, and no resistance changed.
set rc_corner_factors {
    slow {resistance 1.00  capacitance 1.12}
    fast {resistance 1.00  capacitance 0.88}
}

# The platform's per-layer and wire values are scaled for each corner, so
# that the estimates after the tree and after global route see the RC that
# sign-off extracts. A session with fewer corners names its own.
proc set_corner_rc {{corners {}}} {
    set platform_rc [split [exec cat $::env(PLATFORM_DIR)/setRC.tcl] "\n"]
    foreach {corner factors} $::rc_corner_factors {
        if {[llength $corners] && $corner ni $corners} {
            continue
        }
        foreach line $platform_rc {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
                continue
            }
            set scaled {}
            foreach word $arguments {
                if {[info exists quantity]} {
                    set word [expr {$word * [dict get $factors $quantity]}]
                    unset quantity
                } elseif {$word in {-resistance -capacitance}} {
                    set quantity [string range $word 1 end]
                }
                lappend scaled $word
            }
            $command {*}$scaled -corner $corner
        }
    }
}

# One nominal extraction, then a SPEF for each corner scaled as sign-off
# scales its own. adjust_rc factors count from the extraction, not from the
# previous call.
proc write_corner_spefs {prefix} {
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $prefix.spef
    foreach {corner factors} $::rc_corner_factors {
        set capacitance [dict get $factors capacitance]
        adjust_rc -res_factor [dict get $factors resistance] -cc_factor $capacitance -gndc_factor $capacitance
        write_spef ${prefix}_$corner.spef
    }
}

# A port delay counts from the register nearest the mean clock arrival, and
# that register is picked when the constraints are read. Sign-off reads the
# SPEF, then the constraints, then the SPEF again, and so does the flow, so
# that both pick the same register (16 ps apart at the fast corner of R2
# otherwise). The constraints bring back the platform's RC for estimates.
proc read_corner_spefs {prefix} {
    foreach scene $::env(CORNERS) {
        read_spef -corner $scene ${prefix}_$scene.spef
    }
    read_constraints
    foreach scene $::env(CORNERS) {
        read_spef -corner $scene ${prefix}_$scene.spef
    }
}

# ------------------------------------------------------------------------------
# Database queries
# ------------------------------------------------------------------------------
proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

proc macros {} {
    set found {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
            lappend found $inst
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Cell counts
# ------------------------------------------------------------------------------
# Logic excludes buffers and tie cells, which is how the size estimate is read.
proc cell_counts {} {
    set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
    set registers {}
    foreach cell [all_registers -cells -edge_triggered] {
        dict set registers [sta::sta_to_db_inst $cell] 1
    }
    set counts [dict create logic 0 buffers 0 ties 0 flops 0 macros 0 \
                    cell_area 0.0 flop_area 0.0 tie_area 0.0 buffer_area 0.0 macro_area 0.0]
    foreach inst [[block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
            continue
        }
        dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
        set library_cell [get_lib_cells -quiet */[$master getName]]
        if {[$master getName] in $tie_masters} {
            set kind ties
        } elseif {$library_cell ne "" && [[lindex $library_cell 0] is_buffer]} {
            set kind buffers
        } elseif {[dict exists $registers $inst]} {
            set kind flops
        } else {
            set kind logic
        }
        dict incr counts $kind
        if {$kind ne "logic"} {
            set key [string trimright $kind s]_area
            dict set counts $key [expr {[dict get $counts $key] + $area}]
        }
    }
    return $counts
}

proc report_cell_counts {counts file title} {
    set stream [open $file w]
    puts $stream $title
    puts $stream [format "  %-30s %12s" "logic cells (incl. flip-flops)" [expr {[dict get $counts logic] + [dict get $counts flops]}]]
    puts $stream [format "  %-30s %12s" "flip-flops" [dict get $counts flops]]
    puts $stream [format "  %-30s %12s" "buffers" [dict get $counts buffers]]
    puts $stream [format "  %-30s %12s" "tie cells" [dict get $counts ties]]
    puts $stream [format "  %-30s %12s" "macros" [dict get $counts macros]]
    puts $stream [format "  %-30s %12.1f" "cell area (um2)" [dict get $counts cell_area]]
    puts $stream [format "  %-30s %12.1f" "  of which flip-flops" [dict get $counts flop_area]]
    puts $stream [format "  %-30s %12.1f" "  of which buffers" [dict get $counts buffer_area]]
    puts $stream [format "  %-30s %12.1f" "  of which tie cells" [dict get $counts tie_area]]
    puts $stream [format "  %-30s %12.1f" "macro area (um2)" [dict get $counts macro_area]]
    close $stream
    puts [exec cat $file]
}

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------
# The database is flat. The synthesised netlist keeps the modules, so its
# hierarchy is walked to find the instance paths of the units built from the
# given modules. A cell belongs to a unit when its name starts with the path.
proc unit_paths {modules} {
    set children {}
    set module ""
    set stream [open $::build_dir/1_synth.v]
    while {[gets $stream line] >= 0} {
        if {[regexp {^module\s+\\?(\S+)\s*\(} $line -> module]} {
            dict set children $module {}
        } elseif {[regexp {^\s+\\?(\S+)\s+\\?(\S+)\s+\($} $line -> type name]} {
            dict lappend children $module [list $type $name]
        }
    }
    close $stream
    return [unit_paths_below $children $::env(DESIGN_NAME) "" $modules]
}

proc unit_paths_below {children module prefix modules} {
    set found {}
    foreach child [dict get $children $module] {
        lassign $child type name
        if {![dict exists $children $type]} {
            continue
        }
        set path $prefix[string map {[ \\[ ] \\]} $name]
        if {[lindex [split $type {$}] 0] in $modules} {
            lappend found $path
        } else {
            lappend found {*}[unit_paths_below $children $type $path/ $modules]
        }
    }
    return $found
}

proc unit_cells {paths} {
    set found {}
    foreach inst [[block] getInsts] {
        set name [$inst getName]
        foreach path $paths {
            if {[string equal -length [expr {[string length $path] + 1}] $path/ $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# ------------------------------------------------------------------------------
# Macro legality
# ------------------------------------------------------------------------------
# Every macro lies inside the core, on the row and site grid, and keeps its
# halo clear of every other macro.
proc check_macros {} {
    set core       [[block] getCoreArea]
    set row        [lindex [[block] getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set halo       [dbu $::env(MACRO_HALO)]
    set grid       [[[ord::get_db] getTech] getManufacturingGrid]
    set faults     {}
    set boxes      {}
    foreach inst [macros] {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
            lappend faults "$name is off the site and row grid"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo &&
                [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo} {
                lappend faults "$name and $other are closer than the halo"
            }
        }
        lappend boxes $name $box
    }
    if {[llength $faults]} {
        error "illegal macros:\n  [join $faults "\n  "]"
    }
    puts "macros: [llength [macros]] legal"
}
