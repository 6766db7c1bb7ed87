include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(CURDIR)/flow
BUILD := build
export SDC_HELPER_DIR := /opt/signoff

.PHONY: all slice slice-abstract top ci-flow check-floorplan pictures tool-versions clean-slice clean-top FORCE
.DELETE_ON_ERROR:

all: slice

# SOURCES
RTL_PACKAGE := rtl/qm_pkg.sv
RTL_qm_slice := $(RTL_PACKAGE) $(sort $(wildcard rtl/qm_slice*.sv)) \
  $(addprefix rtl/,qm_bank_ram.sv qm_march.sv qm_clock_gate.sv qm_sync.sv qm_reset_sync.sv)
# The top reads the slice through its timing view, so none of the slice's own
# sources are given to it.
RTL_qm_top := $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE) rtl/qm_slice.sv $(addprefix rtl/qm_slice_,bist.sv egress.sv ingress.sv read.sv write.sv) rtl/qm_bank_ram.sv,$(sort $(wildcard rtl/*.sv)))

# Scratch constraints stand in until the level's own flow.sdc exists.
SDC_qm_slice := $(firstword $(wildcard constraints/qm_slice/flow.sdc) $(BUILD)/flow/qm_slice.sdc)
SDC_qm_top := $(firstword $(wildcard constraints/qm_top/flow.sdc) $(BUILD)/flow/qm_top.sdc)

SDC_FILES_qm_slice := $(wildcard $(dir $(SDC_qm_slice))*.sdc)
SDC_FILES_qm_top := $(wildcard $(dir $(SDC_qm_top))*.sdc)

FLOW_COMMON := flow/platform.tcl flow/load.tcl

# CONTENT STAMPS
# A stage runs again when the content of its inputs changes. The stamp is
# rewritten only when the hash of those inputs differs, so dates alone never
# trigger a run.
define content_stamp
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
# synth_stage LEVEL EXTRA_INPUTS
define synth_stage
$(BUILD)/$(1)/1_synth.stamp: $(RTL_$(1)) $(SYNTH_SCRIPT) $(FLOW_COMMON) flow/$(1).tcl $(SDC_FILES_$(1)) $(2) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/1_synth.stamp
	@echo "[$(1)] synthesis"
	@TOP=$(1) OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) SDC=$(SDC_$(1)) RTL_FILES="$(RTL_$(1))" $(VIEWS_$(1)) \
	  $$(call run_synth,$(BUILD)/$(1)/1_synth.log) || (tail -20 $(BUILD)/$(1)/1_synth.log; exit 1)
	@$$(call synth_summary,$(BUILD)/$(1)/1_synth.log)
endef

# PLACE AND ROUTE STAGES
# pnr_stage LEVEL STAGE SCRIPT PREVIOUS EXTRA_INPUTS
define pnr_stage
$(BUILD)/$(1)/$(2).stamp: $(3) $(4) $(FLOW_COMMON) flow/$(1).tcl $(SDC_FILES_$(1)) $(5) FORCE
	$$(content_stamp)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/$(2).stamp
	@echo "[$(1)] $(2)"
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) SDC=$(SDC_$(1)) ABSTRACT_SDC=$(BUILD)/$(1)/abstract_sdc/flow.sdc $(VIEWS_$(1)) \
	  $$(call run_pnr,$(3),$(BUILD)/$(1)/$(2).log) || (tail -30 $(BUILD)/$(1)/$(2).log; exit 1)
	@$$(call check_log,$(BUILD)/$(1)/$(2).log)
endef

# SLICE
S := $(BUILD)/qm_slice
$(eval $(call synth_stage,qm_slice,))
$(eval $(call pnr_stage,qm_slice,2_floorplan,flow/floorplan_slice.tcl,$(S)/1_synth.v,flow/pins.tcl))
$(eval $(call pnr_stage,qm_slice,3_scan,flow/scan_swap.tcl,$(S)/2_floorplan.odb,))
$(eval $(call pnr_stage,qm_slice,4_power,flow/power_slice.tcl,$(S)/3_scan.odb,))
$(eval $(call pnr_stage,qm_slice,5_gpl,flow/global_place.tcl,$(S)/4_power.odb,))
$(eval $(call pnr_stage,qm_slice,6_stitch,flow/scan_stitch.tcl,$(S)/5_gpl.odb,flow/pins.tcl))
$(eval $(call pnr_stage,qm_slice,7_place,flow/detail_place.tcl,$(S)/6_stitch.odb,flow/report_timing.tcl))
$(eval $(call pnr_stage,qm_slice,8_abstract,flow/abstract.tcl,$(S)/7_place.odb,$(S)/abstract_sdc/flow.sdc))

# The block's timing view is written without the driving cell on its inputs,
# which would otherwise be counted into every arc.
$(S)/abstract_sdc/flow.sdc: $(SDC_FILES_qm_slice)
	@mkdir -p $(@D)
	@for file in $^; do grep -v set_driving_cell $$file > $(@D)/$$(basename $$file); done

slice: $(S)/7_place.odb
slice-abstract: $(S)/8_abstract.odb
qm_slice-%: $(S)/%.odb ;

# The check stage loads the stitched design, legalizes it in memory and
# fails on unconstrained endpoints, unmatched constraints, illegal macros
# and open supply pins.
$(eval $(call pnr_stage,qm_slice,ci_check,flow/ci_check.tcl,$(S)/6_stitch.odb,))

ci-flow: $(S)/ci_check.odb
	python3 flow/check_floorplan.py --settings flow/qm_slice.tcl --def $(S)/ci_check.def --chains $(S)/scan_chains.rpt

check-floorplan: $(S)/7_place.odb
	python3 flow/check_floorplan.py --settings flow/qm_slice.tcl --def $(S)/7_place.def --chains $(S)/scan_chains.rpt

# PICTURES
# picture LEVEL STAGE OUTPUT MICRONS_PER_PIXEL
define picture
$(3): $(BUILD)/$(1)/$(2).odb flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen LEVEL=$(1) BUILD=$(BUILD)/$(1) DEF=$(BUILD)/$(1)/$(2).def IMAGE=$$@ RESOLUTION=$(4) \
	  $(VIEWS_$(1)) openroad -no_splash -exit flow/picture.tcl > $(BUILD)/$(1)/$(2).picture.log 2>&1
endef

$(eval $(call picture,qm_slice,7_place,$(S)/7_place.png,0.1))
$(eval $(call picture,qm_slice,7_place,runs/qm_slice_place.png,0.25))

# TOP
# The slices enter the top through the abstract views of the placed slice.
T := $(BUILD)/qm_top
VIEWS_qm_top := BLOCK_LEFS=$(CURDIR)/$(S)/qm_slice.lef BLOCK_LIBS=$(CURDIR)/$(S)/qm_slice_ss.lib
$(eval $(call synth_stage,qm_top,$(S)/8_abstract.odb))

$(eval $(call pnr_stage,qm_top,2_floorplan,flow/floorplan_top.tcl,$(T)/1_synth.v,flow/pins.tcl $(S)/8_abstract.odb))
$(eval $(call pnr_stage,qm_top,3_scan,flow/scan_swap.tcl,$(T)/2_floorplan.odb,))
$(eval $(call pnr_stage,qm_top,4_power,flow/power_top.tcl,$(T)/3_scan.odb,))
$(eval $(call pnr_stage,qm_top,5_gpl,flow/global_place.tcl,$(T)/4_power.odb,))
$(eval $(call pnr_stage,qm_top,6_stitch,flow/scan_stitch.tcl,$(T)/5_gpl.odb,flow/pins.tcl))
$(eval $(call pnr_stage,qm_top,7_place,flow/detail_place.tcl,$(T)/6_stitch.odb,flow/report_timing.tcl))
$(eval $(call picture,qm_top,7_place,$(T)/7_place.png,0.2))
$(eval $(call picture,qm_top,7_place,runs/qm_top_place.png,0.6))

top: $(T)/7_place.odb

pictures: $(S)/7_place.png runs/qm_slice_place.png $(T)/7_place.png runs/qm_top_place.png
qm_top-%: $(T)/%.odb ;

tool-versions:
	@$(TOOL_VERSIONS)

clean-slice:
	rm -rf $(S)

clean-top:
	rm -rf $(T)

FORCE:
