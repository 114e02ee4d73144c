# ==============================================================================
# report_claim_loop.tcl  Claim-loop paths, stages and single-cycle proof
# ==============================================================================

source flow/scripts/common.tcl
source flow/scripts/signoff_parasitics.tcl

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
# One corner a session, as sign-off times them. With both corners loaded, the
# fast corner would see parts of the slow corner's clock latency.
set corner [setting CLAIM_LOOP_CORNER [lindex $::env(CORNERS) 0]]
set odb    [setting CLAIM_LOOP_ODB $build_dir/6_final.odb]
set sdc    [setting CLAIM_LOOP_SDC flow/constraints/pts_func.sdc]
set spef   [setting CLAIM_LOOP_SPEF ""]
set report [setting CLAIM_LOOP_REPORT $reports_dir/claim_loop_$corner.txt]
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

define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
}
read_db $odb
set ::env(SDC_FILE) $sdc
read_constraints

# A SPEF path may hold CORNER, which stands for sign-off's corner name.
if {$spef ne ""} {
    set file [corner_file $spef $corner]
    set renamed [plain_names]
    set annotation [read_signoff_spef $corner $file]
    set parasitics "SPEF $file ([dict get $annotation nets] nets, $renamed names with plain slashes)"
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

set ends [find_timing_paths -path_delay max -scenes $corner -to $entry_inputs \
              -group_path_count [expr {[llength $entry_inputs] + 1}] -endpoint_path_count 1]
if {[llength $ends] != [llength $entry_inputs]} {
    fault "$corner: [expr {[llength $entry_inputs] - [llength $ends]}] entry inputs have no timed path"
}
foreach path $ends {
    set last [lindex [get_property $path points] end]
    set time [expr {[get_property $last arrival] + [get_property $path slack]}]
    if {$time > 1.5 * $period || $time < 0.5 * $period} {
        fault "$corner: [get_full_name [get_property $path endpoint]] is required at $time ns, not within one period"
    }
}

# ------------------------------------------------------------------------------
# Path stages
# ------------------------------------------------------------------------------
# A path is split by what each cell output reaches among its table's entry
# inputs. Buffers and nets that reach more than one entry carry the score (or
# select) to the compares. The compare and the write enable reach only the
# entry of the endpoint, at most 29 flip-flops, and the enable is the run of
# buffers and inverters that ends the compare. The entry stage is the data
# multiplexer in front of one flip-flop.
set entry_bits 29

proc pin_named {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "no single pin named $name in the path report"
    }
    return $pin
}

proc library_cell {name} {
    set found [get_lib_cells -quiet */$name]
    if {$found eq ""} {
        error "cell $name of the path report is in no library"
    }
    return [lindex $found 0]
}

proc reached {pin inputs} {
    set count 0
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
        if {[dict exists $inputs [get_full_name $end]]} {
            incr count
        }
    }
    return $count
}

# Parses one path of report_checks -format full_clock_expanded with input pins and
# returns its stage times. Any line that fits no form fails.
proc path_stages {text inputs} {
    set point {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$}
    set startpoint ""
    set side launch
    set launch {}
    set capture {}
    set values {}
    foreach line [split $text "\n"] {
        if {[regexp {^Startpoint: (\S+)} $line -> startpoint]} {
            continue
        }
        if {[regexp {^\s*$|^(Endpoint|Path Group|Path Type|Corner|Scene):|^\s+\(|^\s*Delay\s+Time|^-+$} $line]} {
            continue
        }
        if {[regexp $point $line -> delay time edge name cell]} {
            lappend $side [list $time $name $cell]
            continue
        }
        # with ideal clocks the capture clock pin has a time and no delay
        if {[regexp {^\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$} $line -> time edge name cell]} {
            lappend $side [list $time $name $cell]
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)$} $line -> delay time]} {
            dict set values ${side}_edge $time
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock source latency|clock uncertainty|clock reconvergence pessimism|library setup time|library hold time)$} $line -> delay time label]} {
            dict set values "$side $label" $delay
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock network delay \((ideal|propagated)\)$} $line]} {
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+data arrival time$} $line -> time]} {
            if {$side eq "launch"} {
                dict set values arrival $time
                set side capture
            }
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+data required time$} $line -> time]} {
            dict set values required $time
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $line -> time]} {
            dict set values slack $time
            continue
        }
        error "unparsed line in the path report: $line"
    }
    foreach key {arrival required slack} {
        if {![dict exists $values $key]} {
            error "the path report has no $key"
        }
    }

    # launch clock up to the startpoint's clock pin, then its output
    set start_index -1
    for {set index 0} {$index < [llength $launch]} {incr index} {
        if {[string first $startpoint/ [lindex $launch $index 1]] == 0} {
            set start_index $index
            break
        }
    }
    if {$start_index < 0 || $start_index + 1 >= [llength $launch]} {
        error "the path report does not show the clock and output pins of $startpoint"
    }
    set clock_time  [lindex $launch $start_index 0]
    set output_time [lindex $launch [expr {$start_index + 1}] 0]
    set data [lrange $launch [expr {$start_index + 2}] end]
    set end_time [lindex $data end 0]
    set capture_clock [lindex $capture end 0]
    if {![llength $data] || $capture_clock eq ""} {
        error "the path report of $startpoint has no data or capture clock points"
    }

    # cells as pairs of input and output points
    set cells {}
    foreach {in out} [lrange $data 0 end-1] {
        lassign $in in_time in_name cell
        lassign $out out_time out_name out_cell
        if {[file dirname $in_name] ne [file dirname $out_name] || $cell ne $out_cell} {
            error "the path report pairs $in_name with $out_name"
        }
        set library [library_cell $cell]
        set buffer [expr {[$library is_buffer] || [$library is_inverter]}]
        lappend cells [list $in_time $buffer [reached [pin_named $out_name] $inputs]]
    }

    set count [llength $cells]
    set first_mid 0
    while {$first_mid < $count && ([lindex $cells $first_mid 1] || [lindex $cells $first_mid 2] > $::entry_bits)} {
        incr first_mid
    }
    set first_entry $count
    while {$first_entry > $first_mid && [lindex $cells [expr {$first_entry - 1}] 2] == 1} {
        incr first_entry -1
    }
    set first_enable $first_entry
    while {$first_enable > $first_mid && [lindex $cells [expr {$first_enable - 1}] 1]} {
        incr first_enable -1
    }
    set at [lmap cell $cells { lindex $cell 0 }]
    lappend at $end_time
    set compare_time [lindex $at $first_mid]
    set enable_time  [lindex $at $first_enable]
    set entry_time   [lindex $at $first_entry]

    dict set values clock    $clock_time
    dict set values register [expr {$output_time - $clock_time}]
    dict set values fanout   [expr {$compare_time - $output_time}]
    dict set values compare  [expr {$first_enable > $first_mid ? $enable_time - $compare_time : "-"}]
    dict set values enable   [expr {$first_entry > $first_enable ? $entry_time - $enable_time : "-"}]
    dict set values entry    [expr {$end_time - $entry_time}]
    dict set values capture  [expr {$capture_clock - [dict get $values capture_edge]}]
    dict set values startpoint $startpoint
    return $values
}

# ------------------------------------------------------------------------------
# Paths of each table
# ------------------------------------------------------------------------------
set loop_sources [concat $entries [dict values $sources]]
set paths {}
set details {}
foreach table {up down const} {
    set table_entries {}
    foreach cell $entries {
        if {[string match u_assoc/u_claim_$table/* [get_full_name $cell]]} {
            lappend table_entries $cell
        }
    }
    set table_inputs  [get_pins -of_objects $table_entries -filter "direction == input && name == D"]
    set inputs {}
    foreach pin $table_inputs {
        dict set inputs [get_full_name $pin] 1
    }

    foreach {label from} [list setup $loop_sources "entry read" $table_entries] {
        tee -variable text -quiet "report_checks -path_delay max -scenes $corner -from {$from} -to {$table_inputs} -format full_clock_expanded -fields {input_pins} -digits 3"
        if {[catch {path_stages $text $inputs} stages]} {
            fault "$corner: claim_$table $label path: $stages"
            continue
        }
        dict set paths $table $label $stages
        append details $text
    }

    set hold [lindex [find_timing_paths -path_delay min -scenes $corner -from $loop_sources -to $table_inputs] 0]
    if {$hold eq ""} {
        fault "$corner: claim_$table has no timed hold path"
        continue
    }
    dict set paths $table hold [dict create slack [get_property $hold slack] \
        startpoint [get_full_name [get_property $hold startpoint]] endpoint [get_full_name [get_property $hold endpoint]]]
    tee -variable text -quiet "report_checks -path_delay min -scenes $corner -from {$loop_sources} -to {$table_inputs} -format full_clock_expanded -fields {input_pins} -digits 3"
    append details $text
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set lines {}
lappend lines "Claim loop of $odb at $corner ([signoff_corner $corner])"
lappend lines [format "  %-28s %s" "constraints" $sdc]
lappend lines [format "  %-28s %s" "parasitics" $parasitics]
lappend lines [format "  %-28s %s" "clocks" [expr {$::clock_tree_built ? "propagated" : "ideal"}]]
lappend lines [format "  %-28s %d" "entry registers" [llength $entries]]
lappend lines [format "  %-28s %d" "feeding registers" $feeding_count]
lappend lines [format "  %-28s %d" "exceptions and cases read" $exception_count]
lappend lines ""
lappend lines "Stages in ns. On a setup path the register is the score register and the"
lappend lines "fan-out carries the score to the compares. On an entry-read path they are"
lappend lines "the entry's own flip-flop and the read of its stored score."
lappend lines ""
lappend lines [format "%-6s %-6s %-11s %6s %8s %7s %7s %7s %6s %8s %8s %7s  %s" \
    corner table path clock register fan-out compare enable entry arrival required slack "startpoint"]
dict for {table kinds} $paths {
    foreach label {setup "entry read"} {
        if {![dict exists $kinds $label]} {
            continue
        }
        set stage [dict get $kinds $label]
        set cells {}
        foreach key {clock register fanout compare enable entry arrival required slack} {
            set value [dict get $stage $key]
            if {$value ne "-"} {
                set value [format %.3f $value]
            }
            lappend cells $value
        }
        lappend lines [format "%-6s %-6s %-11s %6s %8s %7s %7s %7s %6s %8s %8s %7s  %s" \
            $corner $table $label {*}$cells [dict get $stage startpoint]]
    }
}
lappend lines ""
lappend lines [format "%-6s %-6s %-11s %7s  %s" corner table path slack "startpoint -> endpoint"]
dict for {table kinds} $paths {
    if {[dict exists $kinds hold]} {
        set hold [dict get $kinds hold]
        lappend lines [format "%-6s %-6s %-11s %7.3f  %s -> %s" $corner $table hold \
            [dict get $hold slack] [dict get $hold startpoint] [dict get $hold endpoint]]
    }
}
lappend lines ""

# A negative slack is a miss of the one-cycle target, reported apart from
# the proof.
set misses {}
dict for {table kinds} $paths {
    foreach label {setup "entry read" hold} {
        if {[dict exists $kinds $label] && [dict get $kinds $label slack] < 0} {
            lappend misses [format "claim_%s %s %.3f ns" $table $label [dict get $kinds $label slack]]
        }
    }
}
if {[llength $misses]} {
    lappend lines "Loop misses one cycle at $corner: [join $misses ", "]"
} else {
    lappend lines "Loop closes in one cycle at $corner."
}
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
puts $stream $details
close $stream
puts [join $lines "\n"]

if {[llength $faults]} {
    error "claim-loop proof failed with [llength $faults] faults, see $report"
}
if {[llength $misses]} {
    error "claim loop misses one cycle at $corner: [join $misses ", "]"
}
