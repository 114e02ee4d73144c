# ==============================================================================
# synth_names.tcl  Flip-flops keep the RTL's register names
# ==============================================================================
# ORFS sources this after reading the RTL, ahead of synth.

# ------------------------------------------------------------------------------
# Register files
# ------------------------------------------------------------------------------
# The arrays are mapped to flip-flops here, one word for each RTL word. Inside
# synth, memory_share joins the constant-address ports into wide ones, and a
# mapped word then holds up to eight RTL words (down_entry[0..2][0..239]).
# Registers behind a read port are not pulled into the array, so they keep
# their own names.
memory -nowiden -nordff

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# State machines keep the RTL encoding. Equal registers may still be merged
# and unread ones dropped (the four low partial_sum bits of each lane), which
# the RTL comparison accepts. Keeping every register cost 138 flip-flops and
# took the outline past the frozen RTL's (run T6).
setattr -set fsm_encoding {"none"} {t:$dff} {%x:+[Q]} {t:$dff} %d
