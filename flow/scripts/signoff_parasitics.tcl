# ==============================================================================
# signoff_parasitics.tcl  Sign-off's extraction read onto the final database
# ==============================================================================

# ------------------------------------------------------------------------------
# Corner names
# ------------------------------------------------------------------------------
# Sign-off names a corner as the kit's Liberty does (slow_1p08V_125C), taken
# from the standard-cell view of the flow's corner.
proc signoff_corner {corner} {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        if {[regexp {sg13g2_stdcell_([A-Za-z0-9_]+)\.lib$} [file tail $library] -> name]} {
            return $name
        }
    }
    error "no standard-cell Liberty among the $corner corner's files"
}

# A path may hold CORNER, which stands for sign-off's name of the corner.
proc corner_file {pattern corner} {
    return [string map [list CORNER [signoff_corner $corner]] $pattern]
}

# ------------------------------------------------------------------------------
# Names
# ------------------------------------------------------------------------------
# The clock tree builder escapes the slashes of a kept module's name in the
# nets and buffers that it adds (clkbuf_0_u_cfar\/datapath_clk). Sign-off
# exports the layout with plain slashes and extracts that, so the same
# renaming is done here before its SPEF is read. It changes names only.
proc plain_names {} {
    set count 0
    set block [ord::get_db_block]
    foreach object [concat [$block getInsts] [$block getNets]] {
        if {[regsub -all {\\/} [$object getName] / plain]} {
            $object rename $plain
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# SPEF
# ------------------------------------------------------------------------------
# The SPEF's own divider is set while it is read, so a slash stays part of a
# flat name. Any message of the reader fails, and so does a driver that has
# loads but no parasitics. Drivers without loads (the tree's dummy loads) are
# counted apart.
proc read_signoff_spef {corner file} {
    if {![file exists $file]} {
        error "SPEF $file not found"
    }
    set stream [open $file]
    set divider ""
    while {[gets $stream line] >= 0 && $divider eq ""} {
        regexp {^\*DIVIDER\s+(\S)} $line -> divider
        if {[regexp {^\*(D_NET|NAME_MAP)} $line]} {
            break
        }
    }
    close $stream
    if {$divider eq ""} {
        error "SPEF $file has no *DIVIDER in its header"
    }

    sta::set_path_divider $divider
    set failed [catch {tee -variable messages -quiet "read_spef -corner $corner $file"} reason]
    sta::set_path_divider /
    if {$failed} {
        error "SPEF $file could not be read: $reason"
    }
    set problems {}
    foreach line [split $messages "\n"] {
        if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line]} {
            lappend problems $line
        }
    }
    if {[llength $problems]} {
        error "SPEF $file: [llength $problems] messages, first: [lindex $problems 0]"
    }

    tee -variable annotation -quiet "report_parasitic_annotation -report_unannotated"
    set unannotated 0
    set loaded {}
    set partial 0
    foreach line [split $annotation "\n"] {
        set line [string trim $line]
        if {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
            continue
        }
        if {$line eq "" || [string match Found* $line]} {
            continue
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $line]]
        if {$pin eq ""} {
            set pin [get_ports -quiet $line]
        }
        if {$pin eq ""} {
            error "SPEF $file: unparsed line in the annotation report: $line"
        }
        incr unannotated
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $line
        }
    }
    if {$partial > 0} {
        error "SPEF $file: $partial drivers are partly without parasitics"
    }
    if {[llength $loaded]} {
        error "SPEF $file: [llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]"
    }
    return [list nets [llength [get_nets *]] unloaded_drivers $unannotated divider $divider]
}
