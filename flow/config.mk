# ============================================================================
# config.mk  ORFS settings of davos_ssd on ASAP7
# ============================================================================
# The top Makefile hashes each ruled section below into the content stamp of
# its stage. A setting must therefore stand in the section of the first stage
# that reads it, or a change to it will not rerun that stage.

export FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = davos_ssd
export DESIGN_NICKNAME = davos_ssd
export VERILOG_FILES   = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE        = $(PROJECT_DIR)/constraints/func.sdc

# ORFS unsets SDC_FILE after synthesis; the hooks re-read the constraints
# under this name. DAVOS_FLOW leaves scan_en free in them (see func.sdc).
export DAVOS_SDC       = $(PROJECT_DIR)/constraints/func.sdc
export DAVOS_FLOW      = 1

# LVT first, for the speed that 943 ps at SS needs: flops, clock buffers,
# ties, taps and fill are LVT. RVT is loaded for the clock gates that the RTL
# instantiates, and the resizer takes it for hold buffers. SLVT is offered to
# the resizer only, never to synthesis, so that it stays far under the 28% of
# cells allowed.
export ASAP7_USE_VT    = LVT RVT SLVT

export MACRO_LEFS      = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(MACRO_LEFS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The register files have typical Liberty only, used at both corners.
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The fake register files ship no layout.
export GDS_ALLOW_EMPTY = fakeregfile.*

export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 943

# The stock full-adder map gives FAx1 and HAxp5 chains, which are slow at SS.
export ADDER_MAP_FILE         =

# Cells that ABC and the flop mapper may not pick, beyond DONT_USE_CELLS.
export SYNTH_EXTRA_DONT_USE   = *_ASAP7_75t_SL *_ASAP7_75t_R
export SYNTH_FLOP_LIB         = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export FLOORPLAN_UTILIZATION  = 53
export FLOORPLAN_ASPECT       = 1.5
export REGION_DENSITY         = 55
export REGION_MIN_WIDTH       = 14
export PRE_FLOORPLAN_TCL      = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL     = $(FLOW_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL    = $(FLOW_DIR)/macros.tcl
export PDN_TCL                = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL           = $(FLOW_DIR)/post_pdn.tcl

# Keep-out around each macro: rows are cut this far from its edges.
export MACRO_ROWS_HALO_X      = 1.08
export MACRO_ROWS_HALO_Y      = 0.54

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY          = 0.62

# Sign-off's slew limit is 320 ps at SS, and a routed net read 5 ps over
# what the resizer saw from estimates.
export SLEW_MARGIN            = 10
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/post_global_place.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The balance in the post-CTS hook measures real arrivals, so the tree
# builder's dummy loads, which only even out leaf loads, are left out. With
# CTS_ARGS set, its defaults must be given too.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
export PRE_CTS_TCL            = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# Sign-off read the watch state write data 11 ps worse than the flow did.
export SETUP_SLACK_MARGIN     = 10

# The balance pads every branch up to the ceiling and first lifts clock
# gates one level up while any sink arrives after the lift limit. Both are
# SS arrivals in ps on placement estimates. The window (mean at least 330,
# none over 350) is judged on the extraction, where run r07 read the tree
# earlier than its estimates: the latest sink by 7 ps and the mean by 20 ps.
# A ceiling of 356 therefore puts the extracted tree at about 349 latest and
# 330 mean, and the closure stage trims the few ps that remain.
export CLOCK_LATENCY_CEILING  = 356
export CLOCK_GATE_LIFT_LIMIT  = 346

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Closure
# ----------------------------------------------------------------------------
# The routed tree is trimmed into the insertion window on extracted
# parasitics, inside each bound by room for the new routing (SS arrivals in
# ps).
export CLOSURE_CLOCK_LATEST     = 346
export CLOSURE_CLOCK_MEAN_FLOOR = 333
