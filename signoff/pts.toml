# ==============================================================================
# pts.toml  signoff configuration of the PTS block
# ==============================================================================

include = "signoff/pts.limits.toml"
design  = "design.json"

# ------------------------------------------------------------------------------
# Views from the flow
# ------------------------------------------------------------------------------
[files]
synth = "build/pts/1_synth.v"
odb   = "build/pts/6_final.odb"
gds   = "build/pts/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["flow/constraints/pts_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/pts_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The chains are stitched after global placement; the RTL declares the ports
# and ties scan_out low.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement after global placement"

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "pts_assoc"
text   = ["default: begin"]
reason = "the association state has seven codes in three bits, and no input leads to the eighth"
