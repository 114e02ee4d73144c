# ==============================================================================
# clock_wire_lengths.tcl  Detailed-route length of every clock net by layer
# ==============================================================================
# Input of flow/scripts/fit_clock_rc.py. FIT_RC_ODB is a routed database and
# FIT_RC_LENGTHS the report to write.

source flow/scripts/common.tcl
read_libraries
read_db $::env(FIT_RC_ODB)

set nets {}
foreach net [[block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        lappend nets [$net getName]
    }
}
if {![llength $nets]} {
    error "$::env(FIT_RC_ODB) holds no routed clock net"
}
report_wire_length -net [get_nets $nets] -detailed_route -verbose -file $::env(FIT_RC_LENGTHS)
puts "[llength $nets] clock nets written to $::env(FIT_RC_LENGTHS)"
