# ==============================================================================
# bad_views_model_shift.awk  Block model with one setup arc 0.05 ns late
# ==============================================================================
# Copies a Liberty view of the block and adds 0.050 ns to both setup values
# of s_axis_tdata[0], so the model read-back must fail on that port.

/^ *pin\(/ {
    shifted_pin = ($0 ~ /pin\("s_axis_tdata\[0\]"\)/)
}

/^ *timing\(\)/ {
    setup = 0
}

/timing_type : setup_rising;/ {
    setup = shifted_pin
}

setup && /values\("-?[0-9.]+"\)/ {
    match($0, /-?[0-9.]+/)
    value = substr($0, RSTART, RLENGTH) + 0.050
    $0 = substr($0, 1, RSTART - 1) sprintf("%.5f", value) substr($0, RSTART + RLENGTH)
    shifted++
}

{
    print
}

END {
    if (shifted != 2) {
        print "bad_views_model_shift.awk: shifted " shifted + 0 " values, not 2" > "/dev/stderr"
        exit 1
    }
}
