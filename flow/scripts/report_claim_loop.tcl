# ==============================================================================
# report_claim_loop.tcl  Claim-loop slack and its single-cycle proof
# ==============================================================================

source flow/scripts/common.tcl

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Any fault found below is collected, and the script fails at the end.
set faults {}

proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}

# ------------------------------------------------------------------------------
# Database, constraints and parasitics
# ------------------------------------------------------------------------------
set odb  [setting CLAIM_LOOP_ODB $build_dir/6_final.odb]
set sdc  [setting CLAIM_LOOP_SDC flow/constraints/pts_func.sdc]
set spef [setting CLAIM_LOOP_SPEF ""]
set report [setting CLAIM_LOOP_REPORT $reports_dir/claim_loop.txt]
foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        error "$file not found"
    }
}

# Stages 4 and later have a clock tree, so their clocks are propagated.
set ::clock_tree_built 0
if {[regexp {(?:^|/)([0-9])_[^/]*\.odb$} $odb -> stage] && $stage >= 4} {
    set ::clock_tree_built 1
}

read_libraries
read_db $odb
set ::env(SDC_FILE) $sdc
read_constraints

# A SPEF path may hold CORNER, which is replaced by each corner's name.
if {$spef ne ""} {
    foreach scene $::env(CORNERS) {
        set file [string map [list CORNER $scene] $spef]
        if {![file exists $file]} {
            error "$file not found"
        }
        read_spef -corner $scene $file
    }
    set parasitics "SPEF [string map [list CORNER "{[join $::env(CORNERS) ,]}"] $spef]"
} else {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

# ------------------------------------------------------------------------------
# Loop registers
# ------------------------------------------------------------------------------
# The entries are the only state allowed inside the three tables. The named
# feeding registers hold the claim: select, partner indices, score, valid,
# clear and the unit's reset copy.
set table_pattern {^u_assoc/u_claim_(up|down|const)/}
set entry_pattern {^u_assoc/u_claim_(up|down|const)/entry_(valid|score|partner_a|partner_b)\[}
set feeding_patterns {
    {^u_assoc/best_up_select\[}
    {^u_assoc/best_down_select\[}
    {^u_assoc/pair_tag\[}
    {^u_assoc/claim_clear}
    {^u_assoc/u_min_tree/best_(valid|score|const_index|const_select)}
    {^u_reset/rst_assoc}
}

proc feeding {name} {
    foreach pattern $::feeding_patterns {
        if {[regexp $pattern $name]} {
            return 1
        }
    }
    return 0
}

set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] $cell
}

set entries {}
set entry_names {}
dict for {name cell} $registers {
    if {[regexp $entry_pattern $name]} {
        lappend entries $cell
        dict set entry_names $name 1
    } elseif {[regexp $table_pattern $name]} {
        fault "register $name inside a claim table is not an entry"
    }
}

set depth    [setting PEAK_DEPTH 24]
set expected [expr {3 * $depth * 29}]
if {[llength $entries] != $expected} {
    fault "[llength $entries] entry registers, expected $expected for three tables of $depth entries of 29 bits"
}
if {![llength $entries]} {
    error "no claim-table entry register in $odb"
}
set entry_inputs  [get_pins -of_objects $entries -filter "direction == input && name == D"]
set entry_outputs [get_pins -of_objects $entries -filter "direction == output"]

# ------------------------------------------------------------------------------
# Registers around the loop
# ------------------------------------------------------------------------------
# Every register that reaches an entry's D pin must be an entry or a named
# feeding register, and no register between an entry's Q and an entry's D may
# exist besides the entries, which makes the loop one cycle. Traced over all
# arcs, so that no constant or mode hides a register.
set sources {}
set unexpected {}
foreach pin [get_fanin -to $entry_inputs -startpoints_only -flat -trace_arcs all] {
    if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        dict set unexpected "port [get_full_name $pin]" 1
        continue
    }
    set name [get_full_name $cell]
    if {[string match sg13g2_tie* [get_property $cell ref_name]]} {
        continue
    }
    if {![dict exists $registers $name]} {
        dict set unexpected "cell $name ([get_property $cell ref_name])" 1
    } elseif {![dict exists $entry_names $name]} {
        dict set sources $name $cell
        if {![feeding $name]} {
            dict set unexpected "register $name" 1
        }
    }
}
foreach item [dict keys $unexpected] {
    fault "$item reaches a claim entry but is no entry and no named feeding register"
}

set loads {}
foreach pin [get_fanout -from $entry_outputs -endpoints_only -flat -trace_arcs all] {
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne "" && [get_property $pin lib_pin_name] eq "D"} {
        dict set loads [get_full_name $cell] 1
    }
}
foreach name [dict keys $sources] {
    if {[dict exists $loads $name]} {
        fault "register $name lies between claim entries"
    }
}
set feeding_count [dict size $sources]

# ------------------------------------------------------------------------------
# Timing exceptions
# ------------------------------------------------------------------------------
# The constraints as the tool holds them are written out and every exception,
# case analysis and disabled arc is read back. One that names a claim-table
# or feeding object, or that names no pin, cell or net at all (and so covers
# every path of its clocks), fails.
set written [file rootname $report].sdc
write_sdc -no_timestamp $written
set stream [open $written]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set exception_count 0
foreach line [split $text "\n"] {
    if {![regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_case_analysis|set_disable_timing|set_logic_zero|set_logic_one|set_logic_dc)\M} $line -> command]} {
        continue
    }
    incr exception_count
    set objects {}
    foreach {- kind list} [regexp -all -inline {\[get_(pins|cells|nets|ports|clocks) \{([^\}]*)\}\]} $line] {
        foreach name $list {
            lappend objects $kind [string map {\\ {}} $name]
        }
    }
    set named 0
    set touched {}
    foreach {kind name} $objects {
        if {$kind eq "clocks"} {
            continue
        }
        set named 1
        set owner [expr {$kind eq "pins" ? [file dirname $name] : $name}]
        if {[regexp $table_pattern $owner] || [feeding $owner]} {
            lappend touched "$kind $name"
        }
    }
    set command_text [string range [regsub -all {\s+} $line " "] 0 99]
    if {[llength $touched]} {
        fault "$command names [llength $touched] claim-loop objects ([lindex $touched 0], ...): $command_text"
    }
    if {!$named && $command in {set_false_path set_multicycle_path set_max_delay set_min_delay}} {
        fault "$command covers every path of its clocks: $command_text"
    }
}

# ------------------------------------------------------------------------------
# Single-cycle checks
# ------------------------------------------------------------------------------
# Each entry's worst setup path must exist and be required within one period
# of its launch, which no multicycle, false path or maximum delay allows.
set period [get_property [get_clocks core_clk] period]

set loop_sources [concat $entries [dict values $sources]]

# A search frees the paths of the previous one, so each is read at once.
proc worst_path {scene delay from} {
    set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -from $from -to $::entry_inputs] 0]
    if {$path eq ""} {
        return {}
    }
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                 [get_full_name [get_property $path endpoint]]]
}

set results {}
foreach scene $::env(CORNERS) {
    set ends [find_timing_paths -path_delay max -scenes $scene -to $entry_inputs \
                  -group_path_count [expr {[llength $entry_inputs] + 1}] -endpoint_path_count 1]
    if {[llength $ends] != [llength $entry_inputs]} {
        fault "$scene: [expr {[llength $entry_inputs] - [llength $ends]}] entry inputs have no timed path"
    }
    foreach path $ends {
        set last [lindex [get_property $path points] end]
        set time [expr {[get_property $last arrival] + [get_property $path slack]}]
        if {$time > 1.5 * $period || $time < 0.5 * $period} {
            fault "$scene: [get_full_name [get_property $path endpoint]] is required at $time ns, not within one period"
        }
    }

    set worst [worst_path $scene max $loop_sources]
    set inner [worst_path $scene max $entries]
    set hold  [worst_path $scene min $loop_sources]
    if {$worst eq "" || $inner eq "" || $hold eq ""} {
        fault "$scene: no timed path from an entry back into the entries"
        continue
    }
    dict set results $scene [list $worst $inner $hold]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set lines {}
lappend lines "Claim loop of $odb"
lappend lines [format "  %-28s %s" "constraints" $sdc]
lappend lines [format "  %-28s %s" "parasitics" $parasitics]
lappend lines [format "  %-28s %s" "clocks" [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
lappend lines [format "  %-28s %d" "entry registers" [llength $entries]]
lappend lines [format "  %-28s %d" "feeding registers" $feeding_count]
lappend lines [format "  %-28s %d" "exceptions and cases read" $exception_count]
lappend lines ""
lappend lines [format "%-6s %-22s %9s  %s" corner path "slack ns" "startpoint -> endpoint"]
dict for {scene paths} $results {
    foreach label {"worst setup" "entry to entry setup" "worst hold"} path $paths {
        lassign $path slack start end
        lappend lines [format "%-6s %-22s %9.3f  %s -> %s" $scene $label $slack $start $end]
    }
}
lappend lines ""
if {[llength $faults]} {
    lappend lines "Proof failed:"
    foreach item $faults {
        lappend lines "  $item"
    }
} else {
    lappend lines "Proof holds: only entries and named feeding registers reach the entries, no register lies between entries, no exception names the loop, and every entry is timed within one period."
}
lappend lines ""

set stream [open $report w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
foreach scene [dict keys $results] {
    report_checks -path_delay max -scenes $scene -from $loop_sources -to $entry_inputs \
        -format full_clock_expanded -fields {fanout capacitance slew} -digits 3 >> $report
}

if {[llength $faults]} {
    error "claim-loop proof failed with [llength $faults] faults, see $report"
}
