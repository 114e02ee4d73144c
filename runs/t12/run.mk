# ==============================================================================
# run.mk  Leaf arrival report of a tree-stage database
# ==============================================================================
# make -s -f runs/t12/run.mk leaves LEAVES_DB=build/pts/4_1_cts.odb

include Makefile

LEAVES_DB     ?= $(BUILD)/4_1_cts.odb
LEAVES_REPORT ?= $(BUILD)/reports/clock_leaves.txt
export LEAVES_DB LEAVES_REPORT

.PHONY: leaves
leaves:
	@mkdir -p $(dir $(LEAVES_REPORT))
	$(OPENROAD) runs/t12/clock_leaves.tcl > $(LOGS)/clock_leaves.log 2>&1 || { tail -5 $(LOGS)/clock_leaves.log; exit 1; }
	@tail -1 $(LOGS)/clock_leaves.log
