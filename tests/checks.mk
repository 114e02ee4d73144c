# ==============================================================================
# checks.mk  Project checks beside signoff
# ==============================================================================

.PHONY: check-reset-x

# ==============================================================================
# Four-state reset simulation
# ==============================================================================
RESET_X_OUT = build/reset_x

check-reset-x:
	tests/reset_x/run.sh
	@echo "check-reset-x: a port reset held low must fail"
	@if tests/reset_x/run.sh tests/cases/bad_reset_x_port.plusargs \
	        > $(RESET_X_OUT)/bad_input.log 2>&1; then \
	    cat $(RESET_X_OUT)/bad_input.log; echo "check-reset-x passed a port reset held low"; exit 1; \
	 elif ! grep -q "a control output is unknown" $(RESET_X_OUT)/bad_input.log; then \
	    cat $(RESET_X_OUT)/bad_input.log; echo "check-reset-x failed for another reason"; exit 1; \
	 else grep "RESET_X \(ERROR\|FAIL\)" $(RESET_X_OUT)/bad_input.log; fi
