# ----------------------------------------------------------------------------
# config.mk
# Flow settings of the beam partition
# ----------------------------------------------------------------------------

KPB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
KPB_FLOW := $(KPB_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME     = kpb_beam
export DESIGN_NICKNAME = kpb_beam
export PLATFORM        = ihp-sg13g2

# ============================================================================
# Design
# ============================================================================
# The RTL list is the one of the design description. KPB_BEAM_RTL replaces
# it, for a stand-in of the partition.
KPB_BEAM_RTL ?= $(addprefix $(KPB_ROOT)/,$(shell python3 -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(KPB_ROOT)/designs/kpb_beam.json))
ifeq ($(strip $(KPB_BEAM_RTL)),)
  $(error designs/kpb_beam.json lists no RTL files)
endif

export VERILOG_FILES      = $(KPB_BEAM_RTL)
export SDC_FILE           = $(KPB_FLOW)/kpb_beam/kpb_beam.sdc
export KPB_SDC_FILE       = $(SDC_FILE)
export SYNTH_HDL_FRONTEND = slang
export POST_SYNTH_TCL     = $(KPB_FLOW)/common/cell_count.tcl

KPB_SRAMS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(KPB_SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(KPB_SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(KPB_SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(KPB_SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(KPB_SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners are repaired. Synthesis maps against the slow corner.
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# ============================================================================
# Synthesis
# ============================================================================
# Flat synthesis: with every module kept, the CSA trees of the moment sums
# came out at twice the cells, since their shared and constant partial
# products were not simplified across module boundaries. Cell names keep
# their instance path. The stock ABC script gives slow logic on this kit,
# so the area script is used.
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7352
export REMOVE_ABC_BUFFERS     = 1

# ============================================================================
# Floorplan
# ============================================================================
export PRE_FLOORPLAN_TCL   = $(KPB_FLOW)/kpb_beam/floorplan.tcl
export KPB_UTILIZATION     = 0.53
export KPB_CELL_GROWTH     = 1.35
export KPB_CORE_MARGIN     = 10.08 11.34
export KPB_CORE_SIZE       = 2256.00 491.40

# Top die that the partition's outline is solved for (floorplan.tcl). The
# width adds west spine 60, east spine 100, bank 784.48, an east region of
# 250 and margins 2 x 20.16 to the partition's; the height adds three row
# channels of 40 and margins 2 x 18.90 to four partitions. The top as laid
# out has four row channels (197.8) and about 350 east of the banks, since
# its die is set by the top's own floorplan. A re-solve for another lag
# count starts from these constants.
export KPB_TOP_ASPECT      = 1.6
export KPB_TOP_WIDTH_ADD   = 1234.8
export KPB_TOP_HEIGHT_ADD  = 157.8
export MAKE_TRACKS         = $(KPB_FLOW)/common/tracks.tcl
export FASTROUTE_TCL       = $(KPB_FLOW)/common/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export IO_CONSTRAINTS      = $(KPB_FLOW)/kpb_beam/pins.tcl
export POST_FLOORPLAN_TCL  = $(KPB_FLOW)/common/scan_replace.tcl

export MACRO_PLACEMENT_TCL = $(KPB_FLOW)/kpb_beam/macros.tcl
export MACRO_PLACE_HALO    = 20 20
export KPB_MACRO_HALO      = 20
export TAPCELL_TCL         = $(KPB_FLOW)/common/tapcell.tcl
export PDN_TCL             = $(KPB_FLOW)/kpb_beam/pdn.tcl

# ============================================================================
# Placement
# ============================================================================
# Timing-driven placement is off because it fails with scan flops on this
# kit. Setup is repaired after the port buffers instead.
export KPB_SCAN_CHAINS = {smp_clk scan_in[0] scan_out[0]} {smp_clk scan_in[1] scan_out[1]}
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KPB_FLOW)/common/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(KPB_FLOW)/common/supplies.tcl
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_RESIZE_TCL        = $(KPB_FLOW)/common/repair.tcl

# Sign-off's slow corner read up to 1.41 times the estimated load on long
# nets (extraction against the estimate, then its 12% more capacitance),
# and the worst slew 7% over the limit. Repair here and at global routing
# keeps 40% of the capacitance limit and 20% of the slew limit in hand.
export CAP_MARGIN             = 40
export SLEW_MARGIN            = 20

# ============================================================================
# Clock tree, routing and finishing
# ============================================================================
# Kept apart, so that a change there restarts the flow at the clock tree.
include $(KPB_FLOW)/kpb_beam/route.mk
