# ----------------------------------------------------------------------------
# Makefile
# Physical flow of the beam partition and the top
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
NUM_CORES ?= 8
OPENROAD  ?= openroad

export FLOW_HOME PDK_ROOT
export PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
export TMPDIR       := /tmp

BUILD  := $(CURDIR)/build
STAMPS := $(BUILD)/flow/stamps

rtl_of = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# ============================================================================
# Beam partition
# ============================================================================
BEAM_CONFIG  := flow/kpb_beam/config.mk
BEAM_SDC     := flow/kpb_beam/kpb_beam.sdc
BEAM_WORK    := $(BUILD)/kpb_beam
BEAM_RESULTS := $(BEAM_WORK)/results/ihp-sg13g2/kpb_beam/base
BEAM_REPORTS := $(BEAM_WORK)/reports/ihp-sg13g2/kpb_beam/base
BEAM_LOGS    := $(BEAM_WORK)/logs/ihp-sg13g2/kpb_beam/base
BEAM_VIEWS   := $(BEAM_WORK)/views
BEAM_FINAL   := $(BEAM_WORK)/views/final

# BEAM_RTL replaces the file list of the design description, for a
# stand-in of the partition.
ifeq ($(origin BEAM_RTL),undefined)
  BEAM_RTL := $(call rtl_of,designs/kpb_beam.json)
endif

ORFS_BEAM = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(BEAM_CONFIG) WORK_HOME=$(BEAM_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) KPB_BEAM_RTL="$(abspath $(BEAM_RTL))"

# ============================================================================
# Top
# ============================================================================
TOP_CONFIG  := flow/kpb_top/config.mk
TOP_SDC     := flow/kpb_top/kpb_top.sdc
TOP_WORK    := $(BUILD)/kpb_top
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/kpb_top/base
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/kpb_top/base
TOP_ECO_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/kpb_top/eco
TOP_ECO_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/kpb_top/eco
TOP_ECO_LOGS    := $(TOP_WORK)/logs/ihp-sg13g2/kpb_top/eco

ifeq ($(origin TOP_RTL),undefined)
  TOP_RTL := $(call rtl_of,design.json)
endif

# The top reads the routed partition views once they exist, and the placed
# ones otherwise, as in a clean checkout. TOP_BEAM_VIEWS=placed or final
# forces the choice.
ifeq ($(origin TOP_BEAM_VIEWS),undefined)
  TOP_BEAM_VIEWS := $(if $(and $(wildcard $(BEAM_FINAL)/kpb_beam_slow.lib),$(wildcard $(BEAM_FINAL)/kpb_beam.lef)),final,placed)
endif

ifeq ($(TOP_BEAM_VIEWS),final)
  TOP_BEAM_LIBS  := $(BEAM_FINAL)
  TOP_BEAM_LEF   := $(BEAM_FINAL)/kpb_beam.lef
  TOP_BEAM_GDS   := $(BEAM_RESULTS)/6_final.gds
  TOP_BEAM_STAMP := $(STAMPS)/beam-abstract-final.sum
else
  TOP_BEAM_LIBS  := $(BEAM_VIEWS)
  TOP_BEAM_LEF   := $(BEAM_RESULTS)/kpb_beam.lef
  TOP_BEAM_GDS   :=
  TOP_BEAM_STAMP := $(STAMPS)/beam-abstract.sum
endif

ORFS_TOP = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base \
  NUM_CORES=$(NUM_CORES) KPB_TOP_RTL="$(abspath $(TOP_RTL))" KPB_BEAM_VIEWS=$(TOP_BEAM_LIBS) \
  KPB_BEAM_LEF=$(TOP_BEAM_LEF) KPB_BEAM_GDS=$(TOP_BEAM_GDS)

# ============================================================================
# Content stamps
# ============================================================================
# A stamp holds the hash of its inputs and is rewritten only when that hash
# changes, so a stage runs again on new content, never on a new file date.
define stamp
	@mkdir -p $(@D)
	@test -n "$(strip $(1))" || { echo "$(@F): no inputs"; exit 1; }
	@sha256sum $(1) | sed 's|  $(BUILD)/|  build/|' > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/beam-synth.sum: FORCE
	$(call stamp,$(BEAM_RTL) $(BEAM_CONFIG) $(BEAM_SDC) flow/common/cell_count.tcl)

$(STAMPS)/beam-floorplan.sum: $(STAMPS)/beam-synth.sum FORCE
	$(call stamp,$< flow/kpb_beam/floorplan.tcl flow/kpb_beam/pins.tcl flow/kpb_beam/macros.tcl \
	  flow/kpb_beam/pdn.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
	  flow/common/tapcell.tcl flow/common/scan_replace.tcl)

$(STAMPS)/beam-gplace.sum: $(STAMPS)/beam-floorplan.sum FORCE
	$(call stamp,$< flow/common/scan_stitch.tcl flow/common/supplies.tcl)

$(STAMPS)/beam-place.sum: $(STAMPS)/beam-gplace.sum FORCE
	$(call stamp,$< flow/common/repair.tcl)

$(STAMPS)/beam-abstract.sum: $(STAMPS)/beam-place.sum FORCE
	$(call stamp,$< flow/common/abstract.tcl flow/common/liberty.tcl flow/common/lef_antenna.tcl \
	  flow/common/view_slew.tcl)

$(STAMPS)/beam-cts.sum: $(STAMPS)/beam-place.sum FORCE
	$(call stamp,$< flow/kpb_beam/route.mk flow/common/cts.tcl flow/common/corner_rc.tcl)

$(STAMPS)/beam-route.sum: $(STAMPS)/beam-cts.sum FORCE
	$(call stamp,$< flow/common/grt.tcl flow/common/diodes.tcl flow/common/port_diodes.tcl \
	  flow/common/block_diodes.tcl)

$(STAMPS)/beam-final.sum: $(STAMPS)/beam-route.sum FORCE
	$(call stamp,$<)

$(STAMPS)/beam-abstract-final.sum: $(STAMPS)/beam-final.sum FORCE
	$(call stamp,$< flow/common/abstract.tcl flow/common/liberty.tcl flow/common/lef_antenna.tcl \
	  flow/common/view_slew.tcl)

$(STAMPS)/top-synth.sum: $(TOP_BEAM_STAMP) FORCE
	$(call stamp,$< $(TOP_RTL) $(TOP_CONFIG) $(TOP_SDC) flow/common/cell_count.tcl)

$(STAMPS)/top-floorplan.sum: $(STAMPS)/top-synth.sum FORCE
	$(call stamp,$< flow/kpb_top/floorplan.tcl flow/kpb_top/pins.tcl flow/kpb_top/macros.tcl \
	  flow/kpb_top/boundary_cells.tcl \
	  flow/kpb_top/pdn.tcl flow/common/tracks.tcl flow/common/fastroute.tcl \
	  flow/common/tapcell.tcl flow/common/scan_replace.tcl)

$(STAMPS)/top-place.sum: $(STAMPS)/top-floorplan.sum FORCE
	$(call stamp,$< flow/common/scan_stitch.tcl flow/common/supplies.tcl flow/common/repair.tcl \
	  flow/kpb_top/resize.tcl flow/kpb_top/place.tcl)

$(STAMPS)/top-cts.sum: $(STAMPS)/top-place.sum FORCE
	$(call stamp,$< flow/kpb_top/route.mk flow/common/cts.tcl flow/common/corner_rc.tcl \
	  flow/common/clock_boundary.tcl flow/kpb_top/cts.tcl flow/kpb_top/clock_balance.tcl \
	  flow/kpb_top/clock_procs.tcl flow/kpb_top/clock_east.tcl \
	  flow/kpb_top/rebuffer_chains.tcl flow/kpb_top/grt_repair.tcl flow/kpb_top/grt_layers.tcl)

$(STAMPS)/top-route.sum: $(STAMPS)/top-cts.sum FORCE
	$(call stamp,$< flow/kpb_top/grt.tcl flow/common/grt.tcl flow/common/diodes.tcl \
	  flow/common/port_diodes.tcl flow/common/block_diodes.tcl flow/kpb_top/grt_layers.tcl)

$(STAMPS)/top-final.sum: $(STAMPS)/top-route.sum FORCE
	$(call stamp,$<)

$(STAMPS)/top-eco.sum: $(STAMPS)/top-final.sum FORCE
	$(call stamp,$< flow/kpb_top/eco.tcl flow/kpb_top/eco_clock.tcl flow/kpb_top/eco_repair.tcl \
	  flow/kpb_top/clock_procs.tcl \
	  signoff/kpb_top.toml)

# ============================================================================
# Beam stages
# ============================================================================
.PHONY: beam-synth beam-floorplan beam-place beam-abstract
.PHONY: beam-cts beam-grt beam-route beam-final beam-abstract-final
beam-synth:          $(BEAM_RESULTS)/1_synth.odb
beam-floorplan:      $(BEAM_RESULTS)/2_floorplan.odb
beam-place:          $(BEAM_RESULTS)/3_place.odb
beam-abstract:       $(BEAM_VIEWS)/kpb_beam_slow.lib
beam-cts:            $(BEAM_RESULTS)/4_cts.odb
beam-grt:            $(BEAM_RESULTS)/5_1_grt.odb
beam-route:          $(BEAM_RESULTS)/5_route.odb
beam-final:          $(BEAM_RESULTS)/6_final.gds $(BEAM_FINAL)/kpb_beam_slow.lib
beam-abstract-final: $(BEAM_FINAL)/kpb_beam_slow.lib

$(BEAM_RESULTS)/1_synth.odb: $(STAMPS)/beam-synth.sum
	$(ORFS_BEAM) clean_synth
	$(ORFS_BEAM) synth

$(BEAM_RESULTS)/2_floorplan.odb: $(BEAM_RESULTS)/1_synth.odb $(STAMPS)/beam-floorplan.sum
	$(ORFS_BEAM) do-floorplan

$(BEAM_RESULTS)/3_3_place_gp.odb: $(BEAM_RESULTS)/2_floorplan.odb $(STAMPS)/beam-gplace.sum
	$(ORFS_BEAM) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(BEAM_RESULTS)/3_place.odb: $(BEAM_RESULTS)/3_3_place_gp.odb $(STAMPS)/beam-place.sum
	$(ORFS_BEAM) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(ORFS_BEAM) elapsed | tee $(BEAM_REPORTS)/elapsed.txt

# Views come from the placed database, one corner per session.
$(BEAM_VIEWS)/kpb_beam_slow.lib: $(BEAM_RESULTS)/3_place.odb $(STAMPS)/beam-abstract.sum
	@mkdir -p $(BEAM_VIEWS)
	for corner in fast typ slow; do \
	  env KPB_ODB=$(BEAM_RESULTS)/3_place.odb KPB_SDC_FILE=$(CURDIR)/$(BEAM_SDC) \
	    KPB_CORNER=$$corner KPB_VIEW_LIB=$(BEAM_VIEWS)/kpb_beam_$$corner.lib \
	    $$( [ $$corner = slow ] && echo KPB_VIEW_LEF=$(BEAM_RESULTS)/kpb_beam.lef ) \
	    DESIGN_NAME=kpb_beam \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/abstract.tcl \
	    > $(BEAM_LOGS)/abstract_$$corner.log 2>&1 \
	    || { tail -20 $(BEAM_LOGS)/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Global routing is a target of its own, so that its overflow and
# congestion can be judged before the detailed router is started.
$(BEAM_RESULTS)/4_cts.odb: $(BEAM_RESULTS)/3_place.odb $(STAMPS)/beam-cts.sum
	$(ORFS_BEAM) do-cts

$(BEAM_RESULTS)/5_1_grt.odb: $(BEAM_RESULTS)/4_cts.odb $(STAMPS)/beam-route.sum
	$(ORFS_BEAM) do-5_1_grt

$(BEAM_RESULTS)/5_route.odb: $(BEAM_RESULTS)/5_1_grt.odb
	$(ORFS_BEAM) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BEAM_RESULTS)/6_final.odb: $(BEAM_RESULTS)/5_route.odb $(STAMPS)/beam-final.sum
	$(ORFS_BEAM) do-finish

$(BEAM_RESULTS)/6_final.gds: $(BEAM_RESULTS)/6_final.odb
	$(ORFS_BEAM) do-gds
	$(ORFS_BEAM) elapsed | tee $(BEAM_REPORTS)/elapsed.txt

# Routed views are read with a propagated clock, one corner per session,
# each with sign-off's extraction of that corner (maximum RC at slow,
# minimum RC at fast).
BEAM_BASE_SPEF := $(BUILD)/signoff/kpb_beam.base/parasitics

$(BEAM_BASE_SPEF)/slow_1p08V_125C.spef: $(BEAM_RESULTS)/6_final.gds
	signoff run signoff/kpb_beam.toml --only parasitics --out $(BUILD)/signoff/kpb_beam.base

$(BEAM_FINAL)/kpb_beam_slow.lib: $(BEAM_RESULTS)/6_final.odb $(BEAM_BASE_SPEF)/slow_1p08V_125C.spef \
  $(STAMPS)/beam-abstract-final.sum
	@mkdir -p $(BEAM_FINAL)
	for corner in fast typ slow; do \
	  case $$corner in \
	    fast) spef=fast_1p32V_m40C ;; typ) spef=typ_1p20V_25C ;; slow) spef=slow_1p08V_125C ;; \
	  esac; \
	  env KPB_ODB=$(BEAM_RESULTS)/6_final.odb KPB_SDC_FILE=$(CURDIR)/$(BEAM_SDC) \
	    KPB_SPEF=$(BEAM_BASE_SPEF)/$$spef.spef KPB_PROPAGATED=1 \
	    KPB_CORNER=$$corner KPB_VIEW_LIB=$(BEAM_FINAL)/kpb_beam_$$corner.lib \
	    $$( [ $$corner = slow ] && echo KPB_VIEW_LEF=$(BEAM_FINAL)/kpb_beam.lef ) \
	    DESIGN_NAME=kpb_beam \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/abstract.tcl \
	    > $(BEAM_LOGS)/abstract_final_$$corner.log 2>&1 \
	    || { tail -20 $(BEAM_LOGS)/abstract_final_$$corner.log; exit 1; }; \
	done

# ============================================================================
# Top stages
# ============================================================================
.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco
top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.gds
top-eco:       $(TOP_ECO_RESULTS)/6_final.gds

$(TOP_RESULTS)/1_synth.odb: $(TOP_BEAM_LIBS)/kpb_beam_slow.lib $(STAMPS)/top-synth.sum
	$(ORFS_TOP) clean_synth
	$(ORFS_TOP) synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(STAMPS)/top-floorplan.sum
	$(ORFS_TOP) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(STAMPS)/top-place.sum
	$(ORFS_TOP) do-place
	$(ORFS_TOP) elapsed | tee $(TOP_REPORTS)/elapsed.txt

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------
# The tree is built on the partition's insertion delay from its views, and
# the clock at the partition boundary is reported after it.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top-cts.sum
	$(ORFS_TOP) do-cts
	for corner in slow fast; do \
	  env KPB_ODB=$@ KPB_SDC_FILE=$(CURDIR)/$(TOP_SDC) KPB_BLOCK_VIEWS=$(TOP_BEAM_LIBS) \
	    KPB_CORNER=$$corner KPB_REPORT=$(TOP_REPORTS)/4_clock_boundary_$$corner.rpt \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/clock_boundary.tcl \
	    > $(TOP_WORK)/logs/ihp-sg13g2/kpb_top/base/4_clock_boundary_$$corner.log 2>&1 \
	    || { tail -20 $(TOP_WORK)/logs/ihp-sg13g2/kpb_top/base/4_clock_boundary_$$corner.log; exit 1; }; \
	done

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top-route.sum
	$(ORFS_TOP) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(ORFS_TOP) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(STAMPS)/top-final.sum
	$(ORFS_TOP) do-finish

# The GDS merges the partition's own, which only a routed partition has.
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb
	@test "$(TOP_BEAM_VIEWS)" = final \
	  || { echo "top-final: the partition has no routed views and no GDS"; exit 1; }
	$(ORFS_TOP) do-gds
	$(ORFS_TOP) elapsed | tee $(TOP_REPORTS)/elapsed.txt

# ----------------------------------------------------------------------------
# ECO on the routed top
# ----------------------------------------------------------------------------
# The ECO runs in parts on the routed database, each on sign-off's own
# extraction of its start. The clock part balances both clock trees and
# writes the flow variant clock, and runs again on its extraction to
# correct what its plan missed (variant clock2); the repair part repairs
# design rules and timing on the extraction of that, and writes the flow
# variant eco, which sign-off reads.
TOP_BASE_SPEF     := $(BUILD)/signoff/kpb_top.base/parasitics
TOP_CLOCK_SPEF    := $(BUILD)/signoff/kpb_top.clock/parasitics
TOP_CLOCK_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/kpb_top/clock
TOP_CLOCK_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/kpb_top/clock
TOP_CLOCK_LOGS    := $(TOP_WORK)/logs/ihp-sg13g2/kpb_top/clock
TOP_CLOCK2_SPEF    := $(BUILD)/signoff/kpb_top.clock2/parasitics
TOP_CLOCK2_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/kpb_top/clock2
TOP_CLOCK2_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/kpb_top/clock2
TOP_CLOCK2_LOGS    := $(TOP_WORK)/logs/ihp-sg13g2/kpb_top/clock2

ORFS_TOP_ECO   = $(patsubst FLOW_VARIANT=base,FLOW_VARIANT=eco,$(ORFS_TOP))
ORFS_TOP_CLOCK = $(patsubst FLOW_VARIANT=base,FLOW_VARIANT=clock,$(ORFS_TOP))
ORFS_TOP_CLOCK2 = $(patsubst FLOW_VARIANT=base,FLOW_VARIANT=clock2,$(ORFS_TOP))
orfs_top_var = $(shell $(ORFS_TOP) print-$(1) | sed -n 's/^$(1): //p')

# One ECO part: $(1) part, $(2) start results, $(3) its extraction,
# $(4) results, $(5) reports, $(6) logs, $(7) the clock part's plan tolerance
define eco_part
	mkdir -p $(4) $(5) $(6)
	env KPB_ECO_PART=$(1) KPB_ECO_START=$(2)/6_final.odb KPB_ECO_SPEF_DIR=$(3) KPB_ECO_PLAN_TOLERANCE=$(7) \
	  KPB_ECO_REPORTS=$(5) KPB_ECO_RESULT=$@.tmp \
	  KPB_BLOCK_VIEWS=$(TOP_BEAM_LIBS) KPB_SDC_FILE=$(CURDIR)/$(TOP_SDC) KPB_FLOW_DIR=$(CURDIR)/flow \
	  NUM_CORES=$(NUM_CORES) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  DONT_USE_CELLS="$(call orfs_top_var,DONT_USE_CELLS)" FILL_CELLS="$(call orfs_top_var,FILL_CELLS)" \
	  $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/kpb_top/eco.tcl \
	  > $(6)/6_0_eco.log 2>&1 || { tail -20 $(6)/6_0_eco.log; exit 1; }
	cp $(TOP_REPORTS)/3_scan_chains.rpt $(5)/
	cp $(2)/6_final.sdc $(4)/6_1_fill.sdc
	cp $(2)/6_final.sdc $(4)/6_final.sdc
	mv $@.tmp $@
endef

$(TOP_BASE_SPEF)/slow_1p08V_125C.spef: $(TOP_RESULTS)/6_final.gds
	signoff run signoff/kpb_top.toml --only parasitics -D flow=base --out $(BUILD)/signoff/kpb_top.base

$(TOP_CLOCK_RESULTS)/6_1_fill.odb: $(TOP_BASE_SPEF)/slow_1p08V_125C.spef $(STAMPS)/top-eco.sum
	$(call eco_part,clock,$(TOP_RESULTS),$(TOP_BASE_SPEF),$(TOP_CLOCK_RESULTS),$(TOP_CLOCK_REPORTS),$(TOP_CLOCK_LOGS),0.60)

$(TOP_CLOCK_RESULTS)/6_final.gds: $(TOP_CLOCK_RESULTS)/6_1_fill.odb
	@test "$(TOP_BEAM_VIEWS)" = final \
	  || { echo "top-eco: the partition has no routed views and no GDS"; exit 1; }
	$(ORFS_TOP_CLOCK) do-6_report do-gds

$(TOP_CLOCK_SPEF)/slow_1p08V_125C.spef: $(TOP_CLOCK_RESULTS)/6_final.gds
	signoff run signoff/kpb_top.toml --only parasitics -D flow=clock --out $(BUILD)/signoff/kpb_top.clock

$(TOP_CLOCK2_RESULTS)/6_1_fill.odb: $(TOP_CLOCK_SPEF)/slow_1p08V_125C.spef
	$(call eco_part,clock,$(TOP_CLOCK_RESULTS),$(TOP_CLOCK_SPEF),$(TOP_CLOCK2_RESULTS),$(TOP_CLOCK2_REPORTS),$(TOP_CLOCK2_LOGS),0.30)

$(TOP_CLOCK2_RESULTS)/6_final.gds: $(TOP_CLOCK2_RESULTS)/6_1_fill.odb
	@test "$(TOP_BEAM_VIEWS)" = final \
	  || { echo "top-eco: the partition has no routed views and no GDS"; exit 1; }
	$(ORFS_TOP_CLOCK2) do-6_report do-gds

$(TOP_CLOCK2_SPEF)/slow_1p08V_125C.spef: $(TOP_CLOCK2_RESULTS)/6_final.gds
	signoff run signoff/kpb_top.toml --only parasitics -D flow=clock2 --out $(BUILD)/signoff/kpb_top.clock2

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_CLOCK2_SPEF)/slow_1p08V_125C.spef
	$(call eco_part,repair,$(TOP_CLOCK2_RESULTS),$(TOP_CLOCK2_SPEF),$(TOP_ECO_RESULTS),$(TOP_ECO_REPORTS),$(TOP_ECO_LOGS),0.30)

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	@test "$(TOP_BEAM_VIEWS)" = final \
	  || { echo "top-eco: the partition has no routed views and no GDS"; exit 1; }
	$(ORFS_TOP_ECO) do-6_report do-gds

# The clock part's plan check must stop a first pass planned on twice the
# pad delay, at that pass's tolerance. A second pass plans too few pads for
# the same fault to pass 0.30 ns: on top-route-14 it came to 0.28 ns.
.PHONY: top-eco-selftest
top-eco-selftest: $(TOP_BASE_SPEF)/slow_1p08V_125C.spef
	@mkdir -p $(BUILD)/eco_selftest
	@if env KPB_ECO_SELFTEST=bad_plan KPB_ECO_PART=clock KPB_ECO_START=$(TOP_RESULTS)/6_final.odb \
	    KPB_ECO_SPEF_DIR=$(TOP_BASE_SPEF) KPB_ECO_PLAN_TOLERANCE=0.60 KPB_ECO_REPORTS=$(BUILD)/eco_selftest \
	    KPB_ECO_RESULT=$(BUILD)/eco_selftest/clock.odb \
	    KPB_BLOCK_VIEWS=$(TOP_BEAM_LIBS) KPB_SDC_FILE=$(CURDIR)/$(TOP_SDC) KPB_FLOW_DIR=$(CURDIR)/flow \
	    NUM_CORES=1 MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    DONT_USE_CELLS="$(call orfs_top_var,DONT_USE_CELLS)" FILL_CELLS="$(call orfs_top_var,FILL_CELLS)" \
	    $(OPENROAD) -exit -no_init -threads 1 flow/kpb_top/eco.tcl \
	    > $(BUILD)/eco_selftest/clock_bad_plan.log 2>&1; then \
	  echo "top-eco-selftest: the plan check passed a plan on twice the pad delay"; exit 1; fi
	@grep -q "eco_clock.tcl: result off its plan by more than" $(BUILD)/eco_selftest/clock_bad_plan.log \
	  || { echo "top-eco-selftest: the clock part failed for another reason"; \
	       tail -20 $(BUILD)/eco_selftest/clock_bad_plan.log; exit 1; }
	@echo "top-eco-selftest: PASS (the bad plan was caught)"

# ============================================================================
# Checks
# ============================================================================
# ci-flow takes the partition through global placement and fails on an
# unconstrained endpoint, an SDC object that matches nothing, an illegal
# macro or an unconnected supply, in every mode.
.PHONY: ci-flow check-floorplan check-floorplan-selftest ci
ci-flow: $(BEAM_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(BEAM_REPORTS)
	for mode in flow func shift; do \
	  log=$(BEAM_LOGS)/check_flow_$$mode.log; \
	  env KPB_ODB=$< KPB_SDC_FILE=$(CURDIR)/$(BEAM_SDC) KPB_REPORTS=$(BEAM_REPORTS) \
	    $$( [ $$mode = flow ] || echo SIGNOFF_MODE=$$mode ) \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/common/check_flow.tcl > $$log 2>&1 \
	    || { grep -E "FAIL|Error|ERROR" $$log; echo "ci-flow: mode $$mode failed"; exit 1; }; \
	  if grep -E "STA-[0-9]+\].*(not found|no valid objects)" $$log; then \
	    echo "ci-flow: constraints of mode $$mode match nothing"; exit 1; \
	  fi; \
	  grep "FLOW CHECK PASS" $$log | sed "s/^/$$mode: /"; \
	done
	@if grep -hE "STA-[0-9]+\].*(not found|no valid objects)" $(BEAM_LOGS)/1_synth.log $(BEAM_LOGS)/2_1_floorplan.log; then \
	  echo "ci-flow: the flow's SDC matches nothing"; exit 1; fi
	@if grep -hE "\[ERROR|Placement violations [1-9]" $(BEAM_LOGS)/[23]_*.log; then \
	  echo "ci-flow: the flow logs report errors"; exit 1; fi
	@echo "ci-flow: PASS"

check-floorplan: $(BEAM_RESULTS)/3_place.odb
	KPB_ODB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

# The check must fail when told that busy belongs on the west edge.
check-floorplan-selftest: $(BEAM_RESULTS)/3_place.odb
	@if CHECK_FLOORPLAN_SIDES="busy=west" KPB_ODB=$< $(OPENROAD) -exit -no_init \
	    scripts/check_floorplan.tcl > $(BEAM_LOGS)/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: the check passed a wrong pin edge"; exit 1; fi
	@grep -q "pin busy is on the east edge, not west" $(BEAM_LOGS)/check_floorplan_selftest.log \
	  || { echo "check-floorplan-selftest: the check failed for another reason"; \
	       cat $(BEAM_LOGS)/check_floorplan_selftest.log; exit 1; }
	@echo "check-floorplan-selftest: PASS (the wrong edge was caught)"

# Every chain of the final netlists is shifted in mode shift, and every flop
# is seen at its place in the chain order. The top is simulated with the
# partition netlist in all four places.
SCAN_BEAM_ODB ?= $(BEAM_RESULTS)/6_final.odb
SCAN_TOP_ODB  ?= $(TOP_ECO_RESULTS)/6_final.odb
SCAN_OUT      ?= $(BUILD)/scan

.PHONY: scan-shift scan-shift-selftest
scan-shift: $(SCAN_BEAM_ODB) $(SCAN_TOP_ODB)
	SCAN_SHIFT_OUT=$(SCAN_OUT) scripts/scan_shift.sh kpb_beam $(SCAN_BEAM_ODB)
	SCAN_SHIFT_OUT=$(SCAN_OUT) scripts/scan_shift.sh kpb_top $(SCAN_TOP_ODB) $(SCAN_BEAM_ODB)

# The check must fail on a chain that skips a flop, one stuck at 1 and one
# with two flops swapped.
scan-shift-selftest: $(SCAN_BEAM_ODB)
	@mkdir -p $(SCAN_OUT)
	@for fault in skip stuck swap; do \
	  log=$(SCAN_OUT)/selftest_$$fault.log; \
	  if SCAN_SHIFT_OUT=$(SCAN_OUT) SCAN_SHIFT_FAULT=$$fault \
	      scripts/scan_shift.sh kpb_beam $(SCAN_BEAM_ODB) > $$log 2>&1; then \
	    echo "scan-shift-selftest: the check passed a $$fault fault"; exit 1; fi; \
	  case $$fault in \
	    skip)  expected="wrong length" ;; \
	    stuck) expected="broken" ;; \
	    swap)  expected="order mismatch" ;; \
	  esac; \
	  grep -q "^SCAN SHIFT FAIL" $$log && grep "FAIL, $$expected" $$log \
	    || { echo "scan-shift-selftest: the $$fault run failed for another reason"; cat $$log; exit 1; }; \
	done
	@echo "scan-shift-selftest: PASS (all three faults were caught)"

# ============================================================================
# Sign-off and checks of the final databases
# ============================================================================
# Each sign-off run gets a folder of its own, since a run empties its folder.
SIGNOFF_CORES ?= 6
SIGNOFF_OUT   := $(BUILD)/signoff
PYTHON_EXE    ?= python3

.PHONY: signoff-beam signoff-top
signoff-beam: $(BEAM_RESULTS)/6_final.gds
	signoff run signoff/kpb_beam.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kpb_beam

signoff-top: $(TOP_ECO_RESULTS)/6_final.gds
	signoff run signoff/kpb_top.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kpb_top

# Timing across both levels, from each level's sign-off netlist and
# extracted parasitics.
FLAT_TOP_OUT  ?= $(SIGNOFF_OUT)/kpb_top
FLAT_BEAM_OUT ?= $(SIGNOFF_OUT)/kpb_beam
FLAT_REPORTS  ?= $(BUILD)/flat/reports

.PHONY: flat-timing flat-timing-selftest
flat-timing:
	scripts/flat_timing.sh $(FLAT_TOP_OUT) $(FLAT_BEAM_OUT) $(FLAT_REPORTS)

# The same flat timing with the kit's later standard-cell Liberty revision
# in place of the flow platform's, which sign-off reads. Chip integration
# times the block with the kit's, so make signoff fails when this fails.
FLAT_KIT_REPORTS ?= $(BUILD)/flat/kit_lib

.PHONY: flat-timing-kit-lib
flat-timing-kit-lib:
	FLAT_CELL_LIB=kit scripts/flat_timing.sh $(FLAT_TOP_OUT) $(FLAT_BEAM_OUT) $(FLAT_KIT_REPORTS)

# The check must fail on a missing partition SPEF, a cell without a timing
# view and a clock with half its period taken away.
flat-timing-selftest:
	@mkdir -p $(BUILD)/flat
	@for fault in drop_spef unlinked tight_clock; do \
	  log=$(BUILD)/flat/selftest_$$fault.log; \
	  if FLAT_FAULT=$$fault FLAT_CORNERS=slow_1p08V_125C FLAT_MODES=func \
	      scripts/flat_timing.sh $(FLAT_TOP_OUT) $(FLAT_BEAM_OUT) $(BUILD)/flat/selftest_$$fault > $$log 2>&1; then \
	    echo "flat-timing-selftest: the check passed with fault $$fault"; exit 1; fi; \
	  case $$fault in \
	    drop_spef)   expected="driven nets have no parasitics" ;; \
	    unlinked)    expected="link of kpb_top failed" ;; \
	    tight_clock) expected="FLAT TIMING FAIL: func slow_1p08V_125C setup" ;; \
	  esac; \
	  grep -q "$$expected" $$log \
	    || { echo "flat-timing-selftest: fault $$fault failed for another reason"; cat $$log; exit 1; }; \
	done
	@echo "flat-timing-selftest: PASS (every fault was caught)"

# Worst slack of every partition boundary budget, by copy, from flat timing
# of the sign-off netlists, and of every top port budget from sign-off.
BUDGET_TOP_OUT  ?= $(SIGNOFF_OUT)/kpb_top
BUDGET_BEAM_OUT ?= $(SIGNOFF_OUT)/kpb_beam
BUDGET_REPORTS  ?= $(BUILD)/budgets
BUDGET_SELFTEST := $(BUDGET_REPORTS)/selftest

.PHONY: budgets budgets-selftest
budgets:
	scripts/budget_report.sh $(BUDGET_TOP_OUT) $(BUDGET_BEAM_OUT) $(BUDGET_REPORTS)

# doc/budgets.rst, the integration notes' budget tables, from the last
# budgets report; BUDGET_RUN names the run that made it.
.PHONY: budgets-doc
budgets-doc:
	@test -n "$(BUDGET_RUN)" || { echo "budgets-doc: set BUDGET_RUN to the run's name"; exit 1; }
	$(PYTHON_EXE) scripts/budget_rst.py $(BUDGET_REPORTS)/budgets.rpt $(BUDGET_RUN) doc/budgets.rst

# The tables must fail on a report without its port table and on a row cut
# short; they are written from a committed report, so this runs in CI.
BUDGET_DOC_SAMPLE   ?= runs/kpb_top_route13b/budgets.rpt
BUDGET_DOC_SELFTEST := $(BUILD)/budgets_doc_selftest

.PHONY: budgets-doc-selftest
budgets-doc-selftest:
	@rm -rf $(BUDGET_DOC_SELFTEST) && mkdir -p $(BUDGET_DOC_SELFTEST)
	@$(PYTHON_EXE) scripts/budget_rst.py $(BUDGET_DOC_SAMPLE) sample $(BUDGET_DOC_SELFTEST)/good.rst \
	  || { echo "budgets-doc-selftest: the committed report was not read"; exit 1; }
	@sed '/^Ports /,$$d' $(BUDGET_DOC_SAMPLE) > $(BUDGET_DOC_SELFTEST)/no_ports.rpt
	@echo BUDGETS MET >> $(BUDGET_DOC_SELFTEST)/no_ports.rpt
	@awk 'f == 1 && NF > 2 { NF = NF - 2; f = 2 } /^Copy / { f = 1 } { print }' $(BUDGET_DOC_SAMPLE) \
	  > $(BUDGET_DOC_SELFTEST)/short_row.rpt
	@for fault in no_ports:"lacks the boundary or the port table" short_row:"cannot read the line"; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  if $(PYTHON_EXE) scripts/budget_rst.py $(BUDGET_DOC_SELFTEST)/$$name.rpt sample \
	      $(BUDGET_DOC_SELFTEST)/$$name.rst > $(BUDGET_DOC_SELFTEST)/$$name.log 2>&1; then \
	    echo "budgets-doc-selftest: the tables were written from the $$name report"; exit 1; fi; \
	  grep -q "$$expected" $(BUDGET_DOC_SELFTEST)/$$name.log \
	    || { echo "budgets-doc-selftest: $$name failed for another reason"; \
	         cat $(BUDGET_DOC_SELFTEST)/$$name.log; exit 1; }; \
	done
	@echo "budgets-doc-selftest: PASS (both bad reports were refused)"

# The report must fail on listings that have lost a budget group: the paths
# into u_beam2's det_comb, and the sample ports in sign-off's listing. It
# reuses the path listings of the last budgets run.
budgets-selftest:
	@rm -rf $(BUDGET_SELFTEST)
	@mkdir -p $(BUDGET_SELFTEST)
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  grep -vP '^\S+\tu_beam2\tdet_comb\t' $(BUDGET_REPORTS)/paths_$$corner.tsv > $(BUDGET_SELFTEST)/paths_$$corner.tsv; \
	  for mode in func shift; do \
	    mkdir -p $(BUDGET_SELFTEST)/signoff/timing/$$mode/$$corner; \
	    grep -vP '\tadc[0-3]_\S+$$' $(BUDGET_TOP_OUT)/timing/$$mode/$$corner/sta.tsv \
	      > $(BUDGET_SELFTEST)/signoff/timing/$$mode/$$corner/sta.tsv; \
	  done; \
	done
	@cp $(BUDGET_TOP_OUT)/report.json $(BUDGET_SELFTEST)/signoff/
	@if python3 scripts/budget_report.py --paths $(BUDGET_SELFTEST)/paths_*.tsv \
	    --signoff $(BUDGET_SELFTEST)/signoff --report $(BUDGET_SELFTEST)/budgets.rpt \
	    > $(BUDGET_SELFTEST)/selftest.log 2>&1; then \
	  echo "budgets-selftest: the report passed listings with missing groups"; exit 1; fi
	@grep -q "boundary group u_beam2 det_comb has no setup paths" $(BUDGET_SELFTEST)/selftest.log \
	  && grep -q "port group samples adc<b>_\* has no setup paths" $(BUDGET_SELFTEST)/selftest.log \
	  || { echo "budgets-selftest: the report failed for another reason"; \
	       tail -20 $(BUDGET_SELFTEST)/selftest.log; exit 1; }
	@echo "budgets-selftest: PASS (both missing groups were caught)"

# Standby against full-load power, and the latencies of every beam, in a
# gate-level simulation of both levels' sign-off netlists together.
GATESIM_TOP_OUT  ?= $(SIGNOFF_OUT)/kpb_top
GATESIM_BEAM_OUT ?= $(SIGNOFF_OUT)/kpb_beam
POWER_OUT        ?= $(BUILD)/gatesim

.PHONY: standby-power standby-power-selftest gate-latency gate-latency-selftest
standby-power:
	STANDBY_POWER_OUT=$(POWER_OUT) scripts/standby_power.sh $(GATESIM_TOP_OUT) $(GATESIM_BEAM_OUT)

gate-latency:
	scripts/gate_latency.sh $(GATESIM_TOP_OUT) $(GATESIM_BEAM_OUT)

# Each check must fail once: standby with one beam's valid left toggling or
# with the boundary nets left in two halves, and a partition output tied to
# a constant.
standby-power-selftest:
	@mkdir -p $(POWER_OUT)
	@for fault in toggle halves; do \
	  log=$(POWER_OUT)/selftest_$$fault.log; \
	  if STANDBY_POWER_OUT=$(POWER_OUT) STANDBY_POWER_FAULT=$$fault \
	      scripts/standby_power.sh $(GATESIM_TOP_OUT) $(GATESIM_BEAM_OUT) > $$log 2>&1; then \
	    echo "standby-power-selftest: the check passed the $$fault fault"; exit 1; fi; \
	  case $$fault in \
	    toggle) expected="above 15%" ;; \
	    halves) expected="of the driven nets lack parasitics" ;; \
	  esac; \
	  grep -q "$$expected" $$log \
	    || { echo "standby-power-selftest: the $$fault run failed for another reason"; \
	         tail -20 $$log; exit 1; }; \
	done
	@echo "standby-power-selftest: PASS (the toggling beam and the split nets were caught)"

gate-latency-selftest:
	@mkdir -p $(BUILD)/gatesim
	@if GATE_LATENCY_FAULT=stuck scripts/gate_latency.sh $(GATESIM_TOP_OUT) $(GATESIM_BEAM_OUT) \
	    > $(BUILD)/gatesim/selftest_stuck.log 2>&1; then \
	  echo "gate-latency-selftest: the check passed a stuck output"; exit 1; fi
	@grep -q "beam 2: no decision_latency_cycles" $(BUILD)/gatesim/selftest_stuck.log \
	  || { echo "gate-latency-selftest: the run failed for another reason"; \
	       tail -20 $(BUILD)/gatesim/selftest_stuck.log; exit 1; }
	@echo "gate-latency-selftest: PASS (the stuck output was caught)"

# TopMetal2 spacing of wide lines on both GDS files. The partition uses no
# TopMetal2, the top must have some.
.PHONY: tm2-spacing tm2-selftest
tm2-spacing: $(BEAM_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.gds
	@mkdir -p $(BUILD)/tm2
	$(PYTHON_EXE) scripts/tm2_spacing.py $(BEAM_RESULTS)/6_final.gds kpb_beam $(BUILD)/tm2/kpb_beam.rpt
	$(PYTHON_EXE) scripts/tm2_spacing.py $(TOP_ECO_RESULTS)/6_final.gds kpb_top $(BUILD)/tm2/kpb_top.rpt --expect-shapes

tm2-selftest:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/tm2/run.sh

# Antenna ratios of both GDS files, macros included, with a driver or diode
# counted only from the metal that joins it. The kit's deck counts any
# diffusion on the net at every level, and check_antennas sees no wire
# inside an SRAM or a partition. Both levels run before the verdict.
ANTENNA_OUT ?= $(BUILD)/antenna

.PHONY: antenna-strict antenna-strict-selftest
antenna-strict: $(BEAM_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_final.gds
	@status=0; \
	PYTHON_EXE=$(PYTHON_EXE) scripts/antenna_strict.sh $(BEAM_RESULTS)/6_final.gds kpb_beam \
	  $(ANTENNA_OUT)/kpb_beam $(BEAM_RESULTS)/6_final.odb || status=1; \
	PYTHON_EXE=$(PYTHON_EXE) scripts/antenna_strict.sh $(TOP_ECO_RESULTS)/6_final.gds kpb_top \
	  $(ANTENNA_OUT)/kpb_top $(TOP_ECO_RESULTS)/6_final.odb $(BEAM_RESULTS)/6_final.odb || status=1; \
	exit $$status

antenna-strict-selftest:
	PYTHON_EXE=$(PYTHON_EXE) bash tests/antenna/run.sh

# ============================================================================
# Hand-off views and the whole sign-off
# ============================================================================
VIEWS_OUT       ?= $(BUILD)/views
VIEWS_CHECK_OUT ?= $(BUILD)/views_check
VIEWS_THREADS   ?= 3
PIN_ORDER_WORK  ?= $(BUILD)/pin_order

.PHONY: views views-check views-check-selftest pin-order
views:
	VIEWS_THREADS=$(VIEWS_THREADS) OPENROAD=$(OPENROAD) scripts/write_views.sh $(VIEWS_OUT) \
	  $(BEAM_RESULTS) $(BEAM_FINAL) $(TOP_ECO_RESULTS) $(SIGNOFF_OUT)

views-check:
	$(PYTHON_EXE) scripts/views_check.py --views $(VIEWS_OUT) --sdc $(TOP_SDC) \
	  --out $(VIEWS_CHECK_OUT) --threads $(VIEWS_THREADS)

# The check must fail on a LEF without the pin hready and on a slow model
# with one setup arc scaled by 1.5.
views-check-selftest:
	$(PYTHON_EXE) scripts/views_check.py --selftest --views $(VIEWS_OUT) --sdc $(TOP_SDC) \
	  --out $(VIEWS_CHECK_OUT) --threads $(VIEWS_THREADS)

pin-order:
	$(PYTHON_EXE) scripts/pin_order.py --level kpb_top $(TOP_ECO_RESULTS)/6_final.odb $(TOP_SDC) \
	  --level kpb_beam $(BEAM_RESULTS)/6_final.odb $(BEAM_SDC) --blocks $(BEAM_FINAL) \
	  --work $(PIN_ORDER_WORK) --threads $(VIEWS_THREADS) --out doc/pins.rst

# Every step runs in turn even when one before it failed, and the summary
# judges them all. After the builds, the final files are never remade, so a
# failed build is not started again by each step that reads it.
SIGNOFF_BUILDS  := beam-final beam-abstract-final top-final top-eco
SIGNOFF_CHECKS  := signoff-beam signoff-top flat-timing flat-timing-kit-lib scan-shift xcheck \
                   standby-power gate-latency tm2-spacing antenna-strict
SIGNOFF_FINAL   := $(BEAM_RESULTS)/6_final.odb $(BEAM_RESULTS)/6_final.gds $(BEAM_FINAL)/kpb_beam_slow.lib \
                   $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds \
                   $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.gds
SIGNOFF_LOGS    ?= $(BUILD)/signoff_logs
SIGNOFF_SUMMARY ?= $(BUILD)/signoff_summary.txt

.PHONY: signoff signoff-summary-selftest
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.log $(SIGNOFF_LOGS)/*.status
	@for step in $(SIGNOFF_BUILDS) $(SIGNOFF_CHECKS); do \
	  keep=""; \
	  case " $(SIGNOFF_CHECKS) " in *" $$step "*) keep="$(addprefix -o ,$(SIGNOFF_FINAL))" ;; esac; \
	  echo "signoff: $$step"; \
	  status=0; \
	  $(MAKE) --no-print-directory $$keep $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1 || status=$$?; \
	  echo $$status > $(SIGNOFF_LOGS)/$$step.status; \
	  echo "signoff: $$step exit $$status"; \
	done
	$(PYTHON_EXE) scripts/signoff_summary.py --level kpb_beam=$(SIGNOFF_OUT)/kpb_beam \
	  --level kpb_top=$(SIGNOFF_OUT)/kpb_top --logs $(SIGNOFF_LOGS) --out $(SIGNOFF_SUMMARY) --require-status

# The summary must fail on a report.json with verdict FAIL and on a check
# log without its figure.
signoff-summary-selftest:
	$(PYTHON_EXE) scripts/signoff_summary.py --selftest

# ============================================================================
# Verification
# ============================================================================

.PHONY: bench mutants xcheck unit-tests coverage early ci
bench:
	signoff run signoff/kpb_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/kpb_top.bench
	signoff run signoff/kpb_beam.toml --only lock,design,bench --out $(SIGNOFF_OUT)/kpb_beam.bench

mutants:
	signoff run signoff/kpb_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/kpb_top.mutants

# Proofs that surviving mutants change no output. The self-test takes out
# the assumption that each proof needs and must see every proof fail.
FORMAL_OUT ?= $(BUILD)/formal

.PHONY: mutant-proofs mutant-proofs-selftest
mutant-proofs:
	$(PYTHON_EXE) tests/formal/mutant_proofs.py $(FORMAL_OUT)

mutant-proofs-selftest:
	$(PYTHON_EXE) tests/formal/mutant_proofs.py $(FORMAL_OUT) --selftest

# The four-state check must also fail once on a design left out of reset.
xcheck:
	bash tests/xcheck/run.sh
	bash tests/xcheck/run.sh --expect-fail +no_reset

unit-tests:
	bash tests/unit/run.sh

# Coverage runs in CI from the RTL freeze on.
coverage:
	signoff run signoff/kpb_top.toml --only coverage --out $(SIGNOFF_OUT)/kpb_top.coverage
	signoff run signoff/kpb_beam.toml --only coverage --out $(SIGNOFF_OUT)/kpb_beam.coverage

early: $(BEAM_RESULTS)/3_place.odb $(TOP_RESULTS)/1_synth.odb
	signoff run signoff/kpb_beam.toml --early $(BEAM_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/kpb_beam.early
	signoff run signoff/kpb_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out $(SIGNOFF_OUT)/kpb_top.early

ci: bench mutants coverage xcheck unit-tests tm2-selftest mutant-proofs-selftest signoff-summary-selftest \
    budgets-doc-selftest antenna-strict-selftest \
    ci-flow check-floorplan check-floorplan-selftest early

# Placement picture of the top with its standard cells drawn
.PHONY: top-place-png
top-place-png: runs/top_place.png

runs/top_place.png: $(TOP_RESULTS)/3_place.odb scripts/layout_png.tcl
	KPB_ODB=$< KPB_PNG=$@ KPB_PIXELS=1100 KPB_DRAW_CELLS=1 \
	  xvfb-run -a $(OPENROAD) -exit -no_init scripts/layout_png.tcl

# A probe before routing, not a check of sign-off: the top's slow-corner
# setup at one stage with the platform's or the kit's cell Liberty.
STAGE     ?= 3_place
STAGE_LIB ?= kit

.PHONY: stage-timing
stage-timing:
	@mkdir -p $(BUILD)/stage_timing
	env STAGE_ODB=$(TOP_RESULTS)/$(STAGE).odb STAGE_LIB=$(STAGE_LIB) \
	  STAGE_PARASITICS=$(if $(filter 3_% 4_%,$(STAGE)),placement,global_routing) \
	  STAGE_REPORT=$(BUILD)/stage_timing/$(STAGE)_$(STAGE_LIB).rpt \
	  KPB_BLOCK_VIEWS=$(TOP_BEAM_LIBS) KPB_SDC_FILE=$(CURDIR)/$(TOP_SDC) \
	  $(OPENROAD) -exit -no_init -threads 4 scripts/stage_timing.tcl \
	  > $(BUILD)/stage_timing/$(STAGE)_$(STAGE_LIB).log 2>&1
	head -3 $(BUILD)/stage_timing/$(STAGE)_$(STAGE_LIB).rpt
