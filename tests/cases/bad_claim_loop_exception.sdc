# ==============================================================================
# bad_claim_loop_exception.sdc  Functional mode with a claim-loop multicycle
# ==============================================================================

source [file join [file dirname [info script]] .. .. flow constraints pts_func.sdc]

set_multicycle_path -setup 2 -from [get_cells u_assoc/u_claim_up/entry_score*]
set_multicycle_path -hold  1 -from [get_cells u_assoc/u_claim_up/entry_score*]
