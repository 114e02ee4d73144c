# ==============================================================================
# config.mk  Flow settings of the PTS block by stage
# ==============================================================================

export PROJECT_ROOT    := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME      = pts
export DESIGN_NICKNAME  = pts
export PLATFORM         = ihp-sg13g2
export PLATFORM_DIR    ?= $(FLOW_HOME)/platforms/$(PLATFORM)

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------
# The file list is the one in design.json, so synthesis and sign-off read the
# same RTL.
DESIGN_FILES           := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json)
export VERILOG_FILES   ?= $(addprefix $(PROJECT_ROOT)/,$(DESIGN_FILES))
export SDC_FILE        ?= $(PROJECT_ROOT)/flow/constraints/pts_flow.sdc

# peak-list depth, legal 24 to 40
export PEAK_DEPTH      ?= 24
export VERILOG_TOP_PARAMS = PEAK_DEPTH $(PEAK_DEPTH)

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
export MACRO_MASTER     = RM_IHPSG13_1P_256x64_c2_bm_bist
# The platform's copy of the Liberty gives A_DOUT a maximum capacitance of
# 6.4e-14 pF, which stops repair_design (RSZ-0169). The kit's own views are
# otherwise equal and give 0.064 pF.
export MACRO_LIB_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/$(MACRO_MASTER).lef
export ADDITIONAL_LIBS  = $(MACRO_LIB_DIR)/$(MACRO_MASTER)_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(MACRO_LIB_DIR)/$(MACRO_MASTER)_slow_1p08V_125C.lib
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(MACRO_LIB_DIR)/$(MACRO_MASTER)_fast_1p32V_m55C.lib

# Cells are mapped against the slow corner, the one that sets the clock.
export LIB_FILES        = $(SLOW_LIB_FILES)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND      = slang
export ABC_CLOCK_PERIOD_IN_PS  = 7500

# ABC's area script, which maps for delay as well. The buffers that ABC adds
# are removed before the floorplan and counted apart.
export ABC_AREA                = 1
export REMOVE_ABC_BUFFERS      = 1

# Modules are kept, so every cell of a unit carries its instance path
# (u_assoc/u_claim_up/...). The placement region then takes the whole claim
# loop by path, combinational cells included. Flat synthesis names only the
# registers and would leave the read multiplexers and comparators outside.
export SYNTH_HIERARCHICAL      = 1

# Register files, state machines and equal registers keep the RTL's register
# names and bits, so the netlist compares with the RTL register by register.
export SYNTH_CANONICALIZE_TCL  = $(PROJECT_ROOT)/flow/scripts/synth_names.tcl

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline fixed at RTL freeze (doc/plan.rst, Table 17), in um: die and
# core as x0 y0 x1 y1. The core holds 4,893 sites of 0.48 um and 444 rows of
# 3.78 um, a 1.4:1 rectangle with the long side north, at 52% starting
# utilisation of the frozen netlist with scan flip-flops, tie cells and
# macros. The margin is 21 sites and 3 rows. Nothing here is worked out from
# the netlist; check-floorplan fails on any other die or core.
export DIE_AREA                = 0 0 2368.80 1701.00
export CORE_AREA               = 10.08 11.34 2358.72 1689.66
export PLACE_SITE              = CoreSite

export MACRO_HALO              = 10
export MACRO_CHANNEL           = 100
export NORTH_BAND              = 120
# rows kept open below a spectrum macro's pin edge, in a channel to another macro
export CHANNEL_PIN_BAND        = 30
# signal layers blocked over each macro and its halo, and the repeater that
# a column's buffer gets at its channel mouth
export MACRO_BLOCKED_LAYERS    = Metal4 Metal5
export CHANNEL_MOUTH_BUFFER    = sg13g2_buf_4
export MIN_ROUTING_LAYER       = Metal2
export MAX_ROUTING_LAYER       = TopMetal1
export PIN_LAYER_HORIZONTAL    = Metal3
export PIN_LAYER_VERTICAL      = Metal2

# claim tables, min tree and lanes
export REGION_MODULES          = pts_claim_table pts_min_tree pts_lane
export REGION_DENSITY          = 0.65

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
export SCAN_CHAINS             = 8

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY           = 0.62
export ROUTING_LAYER_ADJUSTMENT = 0.30
export SETUP_SLACK_MARGIN      = 0.0

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Sized buffers by level (doc/plan.rst, section 5.3). The kit's fanout limit
# of 8 holds on clock nets as well, so every cluster holds at most 8 loads.
export CTS_CLUSTER_SIZE        = 8
export CTS_LEAF_CELL           = sg13g2_buf_4
export CTS_INNER_CELL          = sg13g2_buf_8
export CTS_GATE_BUFFER         = sg13g2_buf_8
export CTS_TRUNK_CELL          = sg13g2_buf_16
export CTS_INNER_LEVELS        = 2
# Largest span (half perimeter, um) of a cluster at levels 0, 1 and 2 of a
# gated subtree, and of the ungated registers. Without the 400 and 800 um
# bounds the CFAR's level-1 and level-2 nets spanned 984 and 1,619 um, and its
# south tail arrived last at both corners (runs K17 and K19). Bounded in the
# ungated tree as well, they left short branches that no resizing could slow
# enough (run K18).
export CTS_LEVEL_SPANS         = 200 400 800
export CTS_UNGATED_SPANS       = 200
export CTS_GATE_LEVELS         = 1
export CTS_UNGATED_LEVELS      = 3
export CTS_TRUNK_SPACING       = 800

# Sizes open to a leaf and to an inner buffer when subtrees are balanced, the
# skew budget of each corner in ns (doc/plan.rst, Table 11), the offset in
# parts of that budget at which a buffer is resized, and the largest net span
# in um on which a buffer may be made weaker.
export CTS_LEAF_SIZES          = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_INNER_SIZES         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_SKEW_SLOW           = 0.30
export CTS_SKEW_FAST           = 0.15
export CTS_BALANCE_THRESHOLD   = 0.17
export CTS_WEAKER_SPAN         = 300
export HOLD_SLACK_MARGIN       = 0.03

# The same resizing runs again on global routes in rounds, towards the middle
# of the arrival range (midrange) or their mean. A macro whose slow-corner
# offset lies outside the window (ns) takes its clock one tree level further
# down or up. One level moves it by about 0.19 ns, so a macro between 0.38 and
# 0.40 ns stays, and the window's low end is 0.02 ns inside the bound below.
export BALANCE_ROUNDS          = 3
export BALANCE_TARGET          = midrange
export BALANCE_MACRO_OFFSET    = 0.22 0.40
# Per-layer wire RC of the clock nets for the balance stage's estimates,
# fitted to sign-off's extraction of a routed run (clock_tree.tcl,
# set_clock_rc; generated by flow/scripts/fit_clock_rc.py, make fit-clock-rc).
export BALANCE_RC_FILE         = flow/clock_rc.tcl

# Setup is repaired after the tree with a margin, because global route read
# 0.3 ns worse than the tree's estimate on the claim loop (runs T2 and T3),
# and repair there is slow. The fan-out trees of the loop were left with
# single-strength buffers at a margin of zero.
export CTS_SETUP_SLACK_MARGIN  = 0.4
export BUFFER_CHAIN_LENGTH     = 4

# Bounds of the clock tree report in ns, by corner, from the skew budget and
# the tree of doc/plan.rst (Table 11 and section 5.3).
# A corner left out is reported without a bound. The macro offset is the
# earlier mean arrival of a macro's capture and input registers less the
# macro's own.
export CLOCK_TREE_SPREAD       = slow 0.30  fast 0.15
export CLOCK_TREE_INSERTION    = slow 2.00
export CLOCK_TREE_MACRO_OFFSET = slow {0.20 0.40}
export CLOCK_TREE_DUMMY_LOADS  = 0

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# Capacity taken off each layer for the router. Metal2 carries the macro and
# cell pins and loses the most. The horizontal layers keep nearly all their
# tracks, because the channels between the spectrum macros open onto the
# CFAR spine through a short stretch of rows, and every channel's wires cross
# it horizontally. With 0.50 on Metal3 and 0.15 above, global route did not
# converge there.
export GRT_ADJUSTMENT_METAL2   = 0.65
export GRT_ADJUSTMENT_METAL3   = 0.15
export GRT_ADJUSTMENT_UPPER    = 0.00
export ANTENNA_CELL            = sg13g2_antennanp
export ANTENNA_ITERATIONS      = 5

# ------------------------------------------------------------------------------
# Fill and detailed route
# ------------------------------------------------------------------------------
# Plain fill cells only, because the kit's decap cells can break rule M1.b.
# The wider ones come first to keep the instance count down.
export FILL_MASTERS            = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
# The router's own limit of 64 passes. Antenna repair follows in the ECO
# stage, which routes again in any case.
export DRT_END_ITERATION       = 64
export DRT_ANTENNA_ROUNDS      = 0

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------
# The flow loads no typical view, and the macros' typical input slew limit
# (0.476 ns) lies below the slow one (0.595 ns), so slew is repaired with a
# 20% margin. The router's schedule reaches its first stubborn-tiles pass
# at pass 12 (iteration 11) and its second at pass 15; in the main route of
# trial M1 those two took the last 96 markers to 7 and then to 0. A cap of 10
# passes stopped every ECO route of M1 before them, with the same 11 markers
# left through the last passes of three routes in a row. The cap of 20 passes
# reaches three stubborn-tiles passes.
export ECO_ROUNDS              = 3
export ECO_PORT_BUFFER         = sg13g2_buf_2
export ECO_SLEW_MARGIN         = 20
export ECO_SETUP_MARGIN        = 0.02
export ECO_HOLD_MARGIN         = 0.02
export ECO_DRT_END_ITERATION   = 20
export ECO_ANTENNA_ROUNDS      = 3
# A net that the extraction finds over its slew or capacitance limit and that
# repair_design leaves alone (its Steiner tree is short, its route detours)
# gets this buffer beside its driver.
export ECO_DETOUR_BUFFER       = sg13g2_buf_4
# The hold stage after the ECO stage puts this cell in front of each endpoint
# under ECO_HOLD_MARGIN on its extraction, where the endpoint has at least
# the reserve of setup slack at the slow corner.
export ECO_HOLD_CELL           = sg13g2_dlygate4sd1_1
export ECO_HOLD_SETUP_RESERVE  = 1.0
