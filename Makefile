include tools/tools.mk

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := $(CURDIR)/flow
BUILD := build
export SDC_HELPER_DIR := /opt/signoff

.PHONY: all slice slice-abstract slice-route slice-views top top-route ci-flow check-floorplan spare-stages pictures tool-versions clean-slice clean-top ci ci-equiv ci-early-slice ci-early-top ci-floorplan-cases model signoff bump-sources module-cells FORCE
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
# The top's views constraints serve only the hand-off views, so the layout
# stages do not depend on them.
SDC_FILES_qm_top := $(filter-out %/views.sdc,$(wildcard $(dir $(SDC_qm_top))*.sdc))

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
$(eval $(call pnr_stage,qm_slice,5_gpl,flow/global_place.tcl,$(S)/4_power.odb,flow/spare_cells.tcl))
$(eval $(call pnr_stage,qm_slice,6_stitch,flow/scan_stitch.tcl,$(S)/5_gpl.odb,flow/pins.tcl))
$(eval $(call pnr_stage,qm_slice,7_place,flow/detail_place.tcl,$(S)/6_stitch.odb,flow/report_timing.tcl))
$(eval $(call pnr_stage,qm_slice,8_abstract,flow/abstract.tcl,$(S)/7_place.odb,$(S)/abstract_sdc/flow.sdc))

# The block's timing view is written without the driving cell on its inputs,
# which would otherwise be counted into every arc.
$(S)/abstract_sdc/flow.sdc: $(SDC_FILES_qm_slice)
	@mkdir -p $(@D)
	@for file in $^; do grep -v set_driving_cell $$file > $(@D)/$$(basename $$file); done

# BACK END
$(eval $(call pnr_stage,qm_slice,9_cts,flow/clock_tree.tcl,$(S)/7_place.odb,flow/corners.tcl flow/report_timing.tcl))
$(eval $(call pnr_stage,qm_slice,10_grt,flow/global_route.tcl,$(S)/9_cts.odb,flow/corners.tcl flow/report_timing.tcl))
$(eval $(call pnr_stage,qm_slice,11_route,flow/detail_route.tcl,$(S)/10_grt.odb,flow/corners.tcl))
$(eval $(call pnr_stage,qm_slice,12_eco,flow/eco.tcl,$(S)/11_route.odb,flow/corners.tcl))
$(eval $(call pnr_stage,qm_slice,13_final,flow/final.tcl,$(S)/12_eco.odb,flow/corners.tcl flow/report_timing.tcl))

# The GDS is merged from the final DEF and the cells' own layouts. The banks
# have no layout of their own and stay as empty cells.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= $(or $(PYTHON_EXE),python3)
SLICE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef)
SLICE_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)

$(S)/13_final.gds: $(S)/13_final.odb flow/merge_gds.py
	@echo "[qm_slice] gds"
	@$(PYTHON) flow/merge_gds.py --def $(S)/13_final.def --lef $(SLICE_LEFS) --gds $(SLICE_GDS) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --work $(S)/klayout --allow-empty 'fakeram_*' --out $@ \
	  > $(S)/13_final.gds.log 2>&1 || (tail -20 $(S)/13_final.gds.log; exit 1)

# VIEWS FOR THE TOP
# slice_view CORNER SUFFIX
define slice_view
$(S)/views_$(2).stamp: flow/views.tcl $(S)/13_final.odb $(FLOW_COMMON) flow/qm_slice.tcl flow/corners.tcl $(S)/abstract_sdc/flow.sdc FORCE
	$$(content_stamp)

$(S)/views/qm_slice_$(2).lib: $(S)/views_$(2).stamp
	@echo "[qm_slice] view $(2)"
	@LEVEL=qm_slice BUILD=$(S) CORNER=$(1) SDC=$(S)/abstract_sdc/views.sdc \
	  $$(call run_pnr,flow/views.tcl,$(S)/views_$(2).log) || (tail -30 $(S)/views_$(2).log; exit 1)
	@$$(call check_log,$(S)/views_$(2).log)
endef

$(eval $(call slice_view,SS,ss))
$(eval $(call slice_view,TT,tt))
$(eval $(call slice_view,FF,ff))
$(S)/views/qm_slice.lef: $(S)/views/qm_slice_ss.lib ;

SLICE_VIEWS := $(addprefix $(S)/views/,qm_slice.lef qm_slice_ss.lib qm_slice_tt.lib qm_slice_ff.lib)

slice-route: $(S)/13_final.gds runs/qm_slice_route.png
slice-views: $(SLICE_VIEWS)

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

# SPARE CELLS BY STAGE
# Each stage's database from global placement on is read for its spare cells,
# which must keep their masters, places and holds, and stand clear of every
# other cell once the placement is legal.
SPARE_STAGES := 5_gpl 6_stitch 7_place 9_cts 10_grt 11_route 12_eco 13_final
SPARE_LEVELS ?= qm_slice qm_top

# spare_census LEVEL STAGE
define spare_census
$(BUILD)/$(1)/spares/$(2).txt: $(BUILD)/$(1)/$(2).odb flow/spare_census.tcl
	@mkdir -p $$(@D)
	@LEVEL=$(1) BUILD=$(BUILD)/$(1) DB=$(BUILD)/$(1)/$(2).odb OUT=$$@ \
	  $$(call run_pnr,flow/spare_census.tcl,$$(@:.txt=.log)) || (tail -20 $$(@:.txt=.log); exit 1)
	@$$(call check_log,$$(@:.txt=.log))
endef

$(foreach level,qm_slice qm_top,$(foreach stage,$(SPARE_STAGES),$(eval $(call spare_census,$(level),$(stage)))))

spare-stages: $(foreach level,$(SPARE_LEVELS),$(foreach stage,$(SPARE_STAGES),$(BUILD)/$(level)/spares/$(stage).txt))
	@status=0; for level in $(SPARE_LEVELS); do \
	  python3 flow/spare_stages.py --level $$level $(foreach stage,$(SPARE_STAGES),--stage $(stage) $(BUILD)/$$level/spares/$(stage).txt) \
	    --out $(BUILD)/$$level/spares/stages.txt || status=1; \
	done; exit $$status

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
# The slices enter the top through the views of the routed slice. Stages
# that time more than one corner take the slice's view of each.
T := $(BUILD)/qm_top
VIEWS_qm_top := BLOCK_LEFS=$(CURDIR)/$(T)/qm_slice.lef BLOCK_LIBS=$(CURDIR)/$(S)/views/qm_slice_ss.lib
$(eval $(call synth_stage,qm_top,$(SLICE_VIEWS)))

# The slice's abstract closes M5 over its pins, where the router finds no
# way in. The top's copy opens a window in front of each pin.
$(T)/qm_slice.lef: $(S)/views/qm_slice.lef flow/open_block_pins.py
	@mkdir -p $(@D)
	@python3 flow/open_block_pins.py --lef $< --out $@ > /dev/null

# The register files' supply pins on M4 run to within 0.024 um of the signal
# pins on their edge, closer than the spacing that wide metal needs, so the
# top's copies stop them where the obstruction stops.
REGISTER_FILE_LEFS := $(T)/fakeregfile_128x64.lef $(T)/fakeregfile_64x64.lef

$(T)/fakeregfile_%.lef: $(PLATFORM_DIR)/lef/fakeregfile_%.lef flow/trim_power_pins.py
	@mkdir -p $(@D)
	@python3 flow/trim_power_pins.py --lef $< --out $@

$(eval $(call pnr_stage,qm_top,2_floorplan,flow/floorplan_top.tcl,$(T)/1_synth.v,flow/pins.tcl $(SLICE_VIEWS) $(T)/qm_slice.lef $(REGISTER_FILE_LEFS)))
$(eval $(call pnr_stage,qm_top,3_scan,flow/scan_swap.tcl,$(T)/2_floorplan.odb,))
$(eval $(call pnr_stage,qm_top,4_power,flow/power_top.tcl,$(T)/3_scan.odb,))
$(eval $(call pnr_stage,qm_top,5_gpl,flow/global_place.tcl,$(T)/4_power.odb,flow/spare_cells.tcl))
$(eval $(call pnr_stage,qm_top,6_stitch,flow/scan_stitch.tcl,$(T)/5_gpl.odb,flow/pins.tcl))
$(eval $(call pnr_stage,qm_top,7_place,flow/detail_place.tcl,$(T)/6_stitch.odb,flow/report_timing.tcl))
$(eval $(call picture,qm_top,7_place,$(T)/7_place.png,0.2))
$(eval $(call picture,qm_top,7_place,runs/qm_top_place.png,0.6))

# TOP BACK END
$(eval $(call pnr_stage,qm_top,9_cts,flow/clock_tree_top.tcl,$(T)/7_place.odb,flow/corners.tcl flow/report_timing.tcl tools/tree_hooks.tcl))
$(eval $(call pnr_stage,qm_top,10_grt,flow/global_route_top.tcl,$(T)/9_cts.odb,flow/corners.tcl flow/report_timing.tcl))
$(eval $(call pnr_stage,qm_top,11_route,flow/detail_route.tcl,$(T)/10_grt.odb,flow/corners.tcl))
$(eval $(call pnr_stage,qm_top,12_eco,flow/eco.tcl,$(T)/11_route.odb,flow/corners.tcl))
$(eval $(call pnr_stage,qm_top,13_final,flow/final.tcl,$(T)/12_eco.odb,flow/corners.tcl flow/report_timing.tcl))

# The slices come in with their own GDS. The register files and the slices'
# banks have no layout and stay as empty cells.
TOP_LEFS := $(SLICE_LEFS) $(REGISTER_FILE_LEFS) $(T)/qm_slice.lef

# The DEF is read from a folder of its own, because the reader also takes
# every LEF that lies beside it, and the top's copies lie in $(T).
$(T)/13_final.gds: $(T)/13_final.odb $(S)/13_final.gds flow/merge_gds.py
	@echo "[qm_top] gds"
	@mkdir -p $(T)/klayout && cp $(T)/13_final.def $(T)/klayout/13_final.def
	@$(PYTHON) flow/merge_gds.py --def $(T)/klayout/13_final.def --lef $(TOP_LEFS) --gds $(SLICE_GDS) $(S)/13_final.gds \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --work $(T)/klayout --allow-empty 'fake*' --prefix-vias --out $@ \
	  > $(T)/13_final.gds.log 2>&1 || (tail -20 $(T)/13_final.gds.log; exit 1)

# ROUTED PICTURES
# The routed levels are drawn from their GDS without M8 and M9, whose straps
# cover the whole top in the router's batch pictures.
LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
SLICE_BANK_LABELS := $(foreach bank,0 1 2 3,u_bank$(bank).u_macro=BANK$(bank))
PICTURE_MACRO_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeregfile_128x64.lef fakeregfile_64x64.lef)

runs/qm_slice_route.png: $(S)/13_final.gds flow/picture.py
	@$(PYTHON) flow/picture.py --gds $< --lyp $(LAYER_PROPERTIES) --layers M1 M2 M3 M4 M5 M6 \
	  --macro-lef $(PICTURE_MACRO_LEFS) --label $(SLICE_BANK_LABELS) --width 400 --out $@ \
	  > $(S)/13_final.picture.log 2>&1 || (tail -20 $(S)/13_final.picture.log; exit 1)

runs/qm_top_route.png: $(T)/13_final.gds flow/picture.py
	@$(PYTHON) flow/picture.py --gds $< --lyp $(LAYER_PROPERTIES) --layers M1 M2 M3 M4 M5 M6 M7 \
	  --macro-lef $(PICTURE_MACRO_LEFS) --label 'u_slice*' 'u_core.*.u_macro=register files' --width 1200 --out $@ \
	  > $(T)/13_final.picture.log 2>&1 || (tail -20 $(T)/13_final.picture.log; exit 1)

top: $(T)/7_place.odb
top-route: $(T)/13_final.gds runs/qm_top_route.png

pictures: $(S)/7_place.png runs/qm_slice_place.png $(T)/7_place.png runs/qm_top_place.png
qm_top-%: $(T)/%.odb ;

# CELLS BY MODULE
# Each level is synthesized again with its modules kept, and the sum over the
# modules is compared with the flat netlist of the flow.
# module_cells LEVEL EXTRA_INPUTS
define module_cells
$(BUILD)/sizing/$(1)/module_cells.txt: $(BUILD)/$(1)/1_synth.v $(SYNTH_MODULES_SCRIPT) $(MODULE_CELLS) $(2)
	@mkdir -p $$(@D)
	@echo "[$(1)] synthesis by module"
	@TOP=$(1) OUT_DIR=$$(@D) THREADS=$(THREADS) SDC=$(SDC_$(1)) RTL_FILES="$(RTL_$(1))" $(VIEWS_$(1)) \
	  $$(call run_synth_modules,$$(@D)/1_synth.log) || (tail -20 $$(@D)/1_synth.log; exit 1)
	@python3 $(MODULE_CELLS) --modules $$(@D)/module_cells.rpt --flat $(BUILD)/$(1)/synth_cells.rpt --out $$@
endef

$(eval $(call module_cells,qm_slice,))
$(eval $(call module_cells,qm_top,$(SLICE_VIEWS)))

module-cells: $(BUILD)/sizing/qm_slice/module_cells.txt $(BUILD)/sizing/qm_top/module_cells.txt
	@cat $^

# EQUIVALENCE
# The placed netlist, with its stitched chains and the repair buffers of
# detailed placement, is proved against the slice's RTL in functional mode.
ci-equiv: $(S)/7_place.odb
	@TOP=qm_slice RTL_FILES="$(RTL_qm_slice)" CLOCKS=clk SCAN_ENABLE=scan_en SCAN_OUTPUTS=scan_out \
	  $(call run_equiv,$(S)/7_place.v,$(BUILD)/ci/equiv)

# EARLY SIGN-OFF
# The slice is judged on the stitched and legalized placement of ci-flow,
# the top on its synthesized netlist with the slices through their view.
EARLY_JOBS ?= 4

ci-early-slice: $(S)/ci_check.odb
	@mkdir -p $(BUILD)/ci
	signoff run -j $(EARLY_JOBS) signoff/qm_slice.toml --early $(S)/ci_check.def --out $(BUILD)/ci/early_slice > $(BUILD)/ci/early_slice.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/ci/early_slice.log; [ $$status -eq 0 ] && tail -1 $(BUILD)/ci/early_slice.log | grep -q "SIGNOFF PARTIAL"

ci-early-top: $(T)/1_synth.v
	@mkdir -p $(BUILD)/ci
	signoff run -j $(EARLY_JOBS) signoff/qm_top.toml --early $(T)/1_synth.v --out $(BUILD)/ci/early_top > $(BUILD)/ci/early_top.log 2>&1; \
	  status=$$?; tail -3 $(BUILD)/ci/early_top.log; [ $$status -eq 0 ] && tail -1 $(BUILD)/ci/early_top.log | grep -q "SIGNOFF PARTIAL"

# FLOORPLAN CHECK ON BAD INPUT
# The check must reject unmirrored banks and an overlong chain, each by its
# own message.
ci-floorplan-cases:
	@mkdir -p $(BUILD)/ci
	! python3 flow/check_floorplan.py --settings flow/qm_slice.tcl --def tests/cases/floorplan_unmirrored_banks.def \
	  --chains tests/cases/floorplan_long_chain.rpt > $(BUILD)/ci/floorplan_cases.txt
	grep "FAIL bank orientations" $(BUILD)/ci/floorplan_cases.txt
	grep "FAIL chain 0 holds 812 flops" $(BUILD)/ci/floorplan_cases.txt

# CONTINUOUS INTEGRATION
# The steps run in three lanes side by side. Each step runs even when another
# failed, writes its own log under build/ci/logs and its line to steps.txt,
# and the last line counts the steps.
CI_STEPS := mutants function floorplan_cases model bist_registers gates flow equivalence early_slice early_top
CI_FUNCTION_CHECKS := lock,design,bench,coverage

# Threads of each lane, 15 in all. The slice lane's two early steps split its
# six threads between them.
CI_MUTANT_JOBS := 7
CI_FUNCTION_JOBS := 2
CI_FLOW_THREADS := 6
CI_EARLY_THREADS := 3

# ci_step NAME COMMAND
ci_step = start=$$(date +%s); \
  if $(2) > $(BUILD)/ci/logs/$(1).log 2>&1; then result=passed; else result=failed; fi; \
  echo "$(1) $$result $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/ci/steps.txt

CI_MAKE := $(MAKE) --no-print-directory
CI_EARLY_SLICE = $(CI_MAKE) ci-early-slice EARLY_JOBS=$(CI_EARLY_THREADS) $(1)
CI_EARLY_TOP = $(CI_MAKE) ci-early-top EARLY_JOBS=$(CI_EARLY_THREADS) THREADS=$(CI_EARLY_THREADS) $(1)

# The slice lane builds the slice up to its stitched placement in the flow
# step. After a passing flow step the two early steps run side by side and are
# told not to remake that database, so that their makes never build one file
# at once. After a failing one they run one after the other, as each then
# tries the build again.
ci:
	@rm -rf $(BUILD)/ci && mkdir -p $(BUILD)/ci/logs
	@began=$$(date +%s); \
	{ $(call ci_step,mutants,signoff run -j $(CI_MUTANT_JOBS) signoff/qm_top.toml --only mutants --out $(BUILD)/ci/mutants); } & \
	{ $(call ci_step,function,signoff run -j $(CI_FUNCTION_JOBS) signoff/qm_top.toml --only $(CI_FUNCTION_CHECKS) --out $(BUILD)/ci/function); \
	  $(call ci_step,floorplan_cases,$(CI_MAKE) ci-floorplan-cases); \
	  $(call ci_step,model,python3 -m pytest -q model/test_qm_model.py); \
	  $(call ci_step,bist_registers,$(CI_MAKE) bist-registers); \
	  $(call ci_step,gates,$(CI_MAKE) check-gates CHECK_THREADS=$(CI_FUNCTION_JOBS)); } & \
	{ $(call ci_step,flow,$(CI_MAKE) ci-flow THREADS=$(CI_FLOW_THREADS)); \
	  $(call ci_step,equivalence,$(CI_MAKE) ci-equiv THREADS=$(CI_FLOW_THREADS) EQUIV_THREADS=$(CI_FLOW_THREADS)); \
	  if grep -q "^flow passed" $(BUILD)/ci/steps.txt; then \
	    { $(call ci_step,early_slice,$(call CI_EARLY_SLICE,-o $(S)/6_stitch.odb)); } & \
	    $(call ci_step,early_top,$(call CI_EARLY_TOP,-o $(S)/6_stitch.odb)); wait; \
	  else \
	    $(call ci_step,early_slice,$(CI_EARLY_SLICE)); \
	    $(call ci_step,early_top,$(CI_EARLY_TOP)); \
	  fi; } & \
	wait; \
	passed=0; failed=0; for step in $(CI_STEPS); do \
	  if grep -q "^$$step passed " $(BUILD)/ci/steps.txt; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	  grep -q "^$$step " $(BUILD)/ci/steps.txt || echo "$$step failed, no result" | tee -a $(BUILD)/ci/steps.txt; \
	done; \
	echo "wall time $$(( $$(date +%s) - began )) s"; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# MODELS AND SIGN-OFF
model:
	model/run_murphi.sh

# SIGN-OFF
# Both levels from RTL to GDS, the sign-off command on each and the own
# checks. The slice is judged first, because the top's run reads its report.
# Every step runs, and the target fails if any of them fails. The
# configurations name build/ directly.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

signoff: slice-route slice-views top-route
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/qm_slice.toml || status=1; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) signoff/qm_top.toml || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The bump sources of the top's sign-off stand on its M9 straps, so they
# are written again from the routed DEF whenever the die or the grid moves.
bump-sources: $(T)/13_final.odb
	python3 flow/bump_sources.py --def $(T)/13_final.def --config signoff/qm_top.layout.toml

tool-versions:
	@$(TOOL_VERSIONS)

clean-slice:
	rm -rf $(S)

clean-top:
	rm -rf $(T)

FORCE:

# OWN CHECKS
# Each check writes its verdict and figure to build/checks/NAME.txt. The
# databases default to the sign-off runs of each level.
CHECKS := $(BUILD)/checks
SLICE_SIGNOFF ?= $(BUILD)/signoff/qm_slice
TOP_SIGNOFF ?= $(BUILD)/signoff/qm_top
# CORNER in a SPEF path stands for SS or FF.
SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
SLICE_SPEF ?= $(SLICE_SIGNOFF)/parasitics/CORNER.spef
SLICE_DEF ?= $(SLICE_SIGNOFF)/layout/final.def
TOP_NETLIST ?= $(TOP_SIGNOFF)/layout/final.v
TOP_SPEF ?= $(TOP_SIGNOFF)/parasitics/CORNER.spef
TOP_DEF ?= $(TOP_SIGNOFF)/layout/final.def
SLICE_CHAINS ?= $(S)/scan_chains.rpt
TOP_CHAINS ?= $(T)/scan_chains.rpt
CHECK_RTL ?= rtl
CHECK_DESIGN ?= design.json
# A metal revision's changes.txt of each level, which names the spares it takes
SLICE_CHANGES ?=
TOP_CHANGES ?=
SLICE_LEF ?= $(T)/qm_slice.lef
SLICES := u_slice0 u_slice1 u_slice2 u_slice3
SPARE_PREFIX := $(shell awk '$$2 == "spare_prefix" {print $$3}' flow/qm_slice.tcl)
TIMING_MODES := func scan_shift mbist
CHECK_TIMEOUT := 1800
OWN_CHECKS := flat_timing clock_tree macro_paths slvt_share outline spare_distance scan_shift scan_complete reset_known gates bench_starts ir_sum

.PHONY: workload-probe own-checks own-check-cases check-sessions check-cells check-gates $(addprefix check-,$(subst _,-,$(OWN_CHECKS)))

# FLAT TIMING SESSIONS
# One session for each mode and corner. An empty TOP_SPEF times the top
# without wires, which every check that reads the sessions then fails.
check-sessions:
	@mkdir -p $(CHECKS)/flat_timing
	@rm -f $(CHECKS)/flat_timing/*
	@for mode in $(TIMING_MODES); do for corner in SS FF; do \
	  echo "[checks] flat timing $$mode $$corner"; \
	  CORNER=$$corner OUT=$(CHECKS)/flat_timing/$${mode}_$$corner.txt SLICES="$(SLICES)" \
	  SLICE_NETLIST=$(SLICE_NETLIST) SLICE_SPEF=$(subst CORNER,$$corner,$(SLICE_SPEF)) \
	  TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(subst CORNER,$$corner,$(TOP_SPEF)) \
	  SDC=constraints/qm_top/$$mode.sdc timeout $(CHECK_TIMEOUT) \
	  $(call run_timing_check,signoff/checks/flat_timing.tcl,$(CHECKS)/flat_timing/$${mode}_$$corner.log) \
	  || echo "[checks] session $$mode $$corner stopped, see its log"; \
	done; done

check-flat-timing: check-sessions
	@python3 signoff/checks/timing_figures.py flat_timing --sessions $(CHECKS)/flat_timing \
	  --log-patterns $(TIMING_LOG_PATTERNS) --out $(CHECKS)/flat_timing.txt

# The clock tree and macro checks read the sessions of check-flat-timing.
check-clock-tree:
	@python3 signoff/checks/timing_figures.py clock_tree --sessions $(CHECKS)/flat_timing \
	  --log-patterns $(TIMING_LOG_PATTERNS) --out $(CHECKS)/clock_tree.txt

check-macro-paths:
	@python3 signoff/checks/timing_figures.py macro_paths --sessions $(CHECKS)/flat_timing \
	  --log-patterns $(TIMING_LOG_PATTERNS) --out $(CHECKS)/macro_paths.txt

# SLVT SHARE
CHECK_MACROS := fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64 qm_slice

check-slvt-share:
	@python3 signoff/checks/slvt_share.py --level qm_slice $(SLICE_NETLIST) --level qm_top $(TOP_NETLIST) \
	  --macros $(CHECK_MACROS) --out $(CHECKS)/slvt_share.txt

# OUTLINE AND CHANNELS
# The height-to-width ratio may move by 0.05 and the utilization by 3 points.
# The outline is snapped to whole rows and to the bank pairs, which moves the
# ratio by about 1%, and the tree, hold buffers and repair grow the cells by
# 2 to 3 points of the core after the floorplan has sized it.
CELL_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

check-outline:
	@python3 signoff/checks/outline.py --slice-def $(SLICE_DEF) --lef $(CELL_LEFS) --top-def $(TOP_DEF) \
	  --slice-lef $(SLICE_LEF) --ratio 1.5 --ratio-tolerance 0.05 --utilization 54 --utilization-tolerance 3 \
	  --channel 12 --spare-prefix $(SPARE_PREFIX) --out $(CHECKS)/outline.txt

# SPARE CELLS
# Every functional cell lies within the level's distance of a cluster of
# spare cells. Each cluster holds the mix of the level's settings, ties every
# input and leaves every output open, and stands clear of the macros' halos
# and the channels' mouths. The spares that a metal revision's changes.txt
# takes are named and counted as functional cells.
SPARE_DISTANCE_qm_slice := 20
SPARE_DISTANCE_qm_top := 30
SPARE_LEFS := $(CELL_LEFS) $(REGISTER_FILE_LEFS) $(SLICE_LEF)

check-spare-distance:
	@python3 signoff/checks/spare_distance.py --level qm_slice $(SLICE_DEF) flow/qm_slice.tcl $(SPARE_DISTANCE_qm_slice) \
	  --level qm_top $(TOP_DEF) flow/qm_top.tcl $(SPARE_DISTANCE_qm_top) --lef $(SPARE_LEFS) \
	  $(if $(SLICE_CHANGES),--changes qm_slice $(SLICE_CHANGES)) $(if $(TOP_CHANGES),--changes qm_top $(TOP_CHANGES)) \
	  --out $(CHECKS)/spare_distance.txt > /dev/null

# SCAN SHIFT
# A pattern is shifted through every chain of the slice alone and of the top
# with its four slices, and must come out after exactly the chain's length,
# inverted as often as the chain's flops and inverters invert it.
# Shifting drives the banks' enables at random, so the bank models' enable
# rules, which hold in functional operation, are turned off.
TOP_SCAN_PORT_FIRST ?= $(shell awk '$$2 == "scan_port_first" {print $$3}' flow/qm_top.tcl)
SCAN := $(CHECKS)/scan_shift
CHECK_CELLS := $(CHECKS)/cells
MACRO_MODELS := tb/models/qm_fault_pkg.sv tb/models/bank_enable_check.sv tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_128x64.sv tb/models/fakeregfile_64x64.sv

check-cells:
	@rm -rf $(CHECK_CELLS)
	@python3 signoff/checks/scan_shift.py models --level cells --work $(CHECKS) \
	  --models $(PLATFORM_DIR)/verilog/stdcell --cells $(CHECK_CELLS)

# scan_run LEVEL BENCH_OPTIONS
define scan_run
	@rm -rf $(SCAN)/$(1)
	@python3 signoff/checks/scan_shift.py bench --level $(1) --work $(SCAN)/$(1) --cells $(CHECK_CELLS) \
	  --macro-models $(MACRO_MODELS) $(2) || true
	@test -f $(SCAN)/$(1)/files.f && echo +bank_enable_off >> $(SCAN)/$(1)/files.f || true
	@test -f $(SCAN)/$(1)/files.f && timeout $(CHECK_TIMEOUT) \
	  $(call run_gate_sim_check,$(SCAN)/$(1)/files.f,scan_tb,$(SCAN)/$(1)/sim.log) || true
	@python3 signoff/checks/scan_shift.py judge --level $(1) --work $(SCAN)/$(1) --log $(SCAN)/$(1)/sim.log \
	  --out $(SCAN)/$(1).txt > /dev/null || true
endef

check-scan-shift: check-cells
	$(call scan_run,qm_slice,--top qm_slice --netlist $(SLICE_NETLIST) --netlists $(SLICE_NETLIST) \
	  --chains $(SLICE_CHAINS))
	$(call scan_run,qm_top,--top qm_top --netlist $(TOP_NETLIST) --netlists $(SLICE_NETLIST) $(TOP_NETLIST) \
	  --chains $(TOP_CHAINS) --port-first $(TOP_SCAN_PORT_FIRST) --slice-chains $(SLICE_CHAINS) --slice-netlist $(SLICE_NETLIST) \
	  --slices $(SLICES))
	@python3 signoff/checks/scan_shift.py summary --level both --work $(SCAN) --out $(CHECKS)/scan_shift.txt

# CONTROL OUTPUTS AFTER RESET
# The RTL and the synthesized netlists run from an unknown start, with every
# input held low, through reset and 400 cycles after it.
RESET := $(CHECKS)/reset_known
CHECK_PACKAGE ?= $(patsubst rtl/%,$(CHECK_RTL)/%,$(RTL_PACKAGE))
RESET_RTL ?= $(patsubst rtl/%,$(CHECK_RTL)/%,$(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(RTL_qm_slice) $(RTL_qm_top))))
TOP_SYNTH_NETLIST ?= $(T)/1_synth.v
SLICE_SYNTH_NETLIST ?= $(S)/1_synth.v

# reset_run NAME SOURCES GATE_LEVEL
define reset_run
	@mkdir -p $(RESET)
	@rm -f $(RESET)/$(1).log
	@ls $(CHECK_CELLS)/*.v > $(RESET)/$(1).f
	@for file in $(MACRO_MODELS) $(2) signoff/checks/reset_known_tb.sv; do echo $$file; done >> $(RESET)/$(1).f
	@timeout $(CHECK_TIMEOUT) $(call $(if $(3),run_gate_sim_check,run_sim_check),$(RESET)/$(1).f,reset_known_tb,$(RESET)/$(1).log) || true
endef

check-reset-known: check-cells
	$(call reset_run,rtl,$(RESET_RTL),)
	$(call reset_run,netlist,$(SLICE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST),gate)
	@python3 signoff/checks/reset_known.py --run rtl $(RESET)/rtl.log --run netlist $(RESET)/netlist.log \
	  --out $(CHECKS)/reset_known.txt

# SCAN COMPLETENESS
# Flip-flops on the chains against all flip-flops of each routed netlist. The
# spare flops are named and left out, but for those that a revision's
# changes.txt takes or that are wired off their tie, which must be on a chain.
check-scan-complete:
	@python3 signoff/checks/scan_complete.py --level qm_slice $(SLICE_NETLIST) $(SLICE_CHAINS) \
	  --level qm_top $(TOP_NETLIST) $(TOP_CHAINS) $(if $(SLICE_CHANGES),--changes qm_slice $(SLICE_CHANGES)) \
	  $(if $(TOP_CHANGES),--changes qm_top $(TOP_CHANGES)) --spare-prefix $(SPARE_PREFIX) --out $(CHECKS)/scan_complete.txt > /dev/null

# STATIC DROP INSIDE THE SLICES
# A slice's cells see the top's drop at the slice's power pins plus the
# slice's own drop, each from its level's sign-off run at the same workload.
# The requirement's 3% per rail holds for the sum.
SUPPLY_V := 0.7
IR_SUM_LIMIT := 3.0

check-ir-sum:
	@python3 signoff/checks/ir_sum.py --top $(TOP_SIGNOFF) --slice $(SLICE_SIGNOFF) --slices $(SLICES) \
	  --power VDD --ground VSS --supply $(SUPPLY_V) --limit $(IR_SUM_LIMIT) --out $(CHECKS)/ir_sum.txt > /dev/null

# CLOCK GATES
# Every run of the bench is repeated with the gate checks of tb/qm_gate_checks.sv, the
# mutant checks of tb/qm_mutant_checks.sv and the bank access check of ACCESS_CHECKS bound
# into the design, which the sign-off bench may not reach into. A run passes when the simulator ends cleanly after BENCH PASS. The workload's
# run also gives the share of cycles in which each class of gate is enabled. The registers
# start unknown. Each mutant check's shadow registers must differ from the design's in some
# cycle of some run, or its assertions have shown nothing and the target fails.
GATES := $(CHECKS)/gates
# Every access at a data bank's pins against its slice's command ports, bound into each slice;
# the bench-starts check binds it too.
ACCESS_CHECKS := tb/qm_access_checks.sv
MUTANT_SHADOWS := access_done main_rdata drain_count

check-gates: check-cells
	@rm -rf $(GATES) && mkdir -p $(GATES)
	@python3 -c "import json; print('\n'.join(json.load(open('$(CHECK_DESIGN)'))['bench']['plusargs']))" > $(GATES)/runs.txt
	@while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ','); \
	  (ls $(CHECK_CELLS)/*.v; for file in $(MACRO_MODELS) $(RESET_RTL) tb/qm_tb.sv tb/qm_gate_checks.sv tb/qm_mutant_checks.sv $(ACCESS_CHECKS) \
	    $$plusargs +gate_duty; \
	    do echo $$file; done) > $(GATES)/$$name.f; \
	  if timeout $(CHECK_TIMEOUT) $(call run_sim_check,$(GATES)/$$name.f,qm_tb,$(GATES)/$$name.log) \
	    && grep -q "^BENCH PASS" $(GATES)/$$name.log; then echo "pass $$name"; else echo "fail $$name"; fi; \
	done < $(GATES)/runs.txt > $(GATES)/results.txt
	@awk '/^GATE/ {enabled[$$2] += $$4; cycles[$$2] += $$6; gates[$$2]++} \
	  END {for (name in gates) printf "%s: %d gates enabled in %.2f%% of their cycles\n", name, gates[name], 100 * enabled[name] / cycles[name]}' \
	  $(GATES)/test=workload.log | sort > $(GATES)/duty.txt
	@for log in $(GATES)/*.log; do \
	  awk -v run=$$(basename $$log .log) '/^SHADOW/ {differ[$$2] += $$4; cycles[$$2] += $$6} \
	    END {for (name in differ) printf "%s %s %d %d\n", name, run, differ[name], cycles[name]}' $$log; \
	done | sort > $(GATES)/shadow.txt
	@runs=$$(wc -l < $(GATES)/runs.txt); passed=$$(grep -c "^pass" $(GATES)/results.txt); \
	  idle=$$(for name in $(MUTANT_SHADOWS); do \
	    awk -v name=$$name '$$1 == name {sum += $$3} END {if (sum == 0) print name}' $(GATES)/shadow.txt; done); \
	  if [ $$runs -gt 0 ] && [ $$passed -eq $$runs ] && [ -z "$$idle" ]; then verdict=PASS; else verdict=FAIL; fi; \
	  (echo "$$verdict gates: $$passed of $$runs bench runs pass with the gate, mutant and bank access checks"; grep "^fail" $(GATES)/results.txt; \
	   for name in $$idle; do echo "never differs: $$name"; done; \
	   echo "workload duty:"; cat $(GATES)/duty.txt; \
	   echo "mutant shadows, cycles that differ:"; \
	   awk '$$3 > 0 {printf "%s %s %d of %d\n", $$1, $$2, $$3, $$4}' $(GATES)/shadow.txt) > $(CHECKS)/gates.txt; \
	  cat $(CHECKS)/gates.txt; [ $$verdict = PASS ]

# BENCH STARTS
# check-gates runs the bench on the RTL from unknown registers. Here every run is repeated on
# the RTL from zero and from a random start, and on the routed netlists of the slice and the
# top from unknown, zero and random starts. With STARTS_EVERY empty, each run is repeated only
# once more, by its place in the list, and the RTL's random start, which runs in two states at
# over ten times the cost of four, only for the runs in STARTS_RANDOM_RTL; the bad input of
# own-check-cases runs so. Every pair of level and start must have run at least once. The bank
# access check is bound into every slice in each run.
STARTS := $(CHECKS)/bench_starts
STARTS_EVERY ?= 1
STARTS_MODELS ?= $(MACRO_MODELS)
STARTS_RANDOM_RTL ?= +test=failure +and=latency
STARTS_RESULT ?= $(CHECKS)/bench_starts.txt

# starts_runs LEVEL START LABEL SELECTION
define starts_runs
	@position=0; while read -r plusargs; do \
	  position=$$((position + 1)); \
	  if $(if $(STARTS_EVERY),true,$(4)); then \
	    name=$$(echo "$$plusargs" | tr -d '+' | tr ' ' ',').$(1).$(3); \
	    (cat $(STARTS)/$(1).f; for arg in $$plusargs; do echo $$arg; done) > $(STARTS)/$$name.f; \
	    if timeout $(CHECK_TIMEOUT) $(call $(if $(filter netlist,$(1)),run_gate_sim_check,run_sim_check),$(STARTS)/$$name.f,qm_tb,$(STARTS)/$$name.log,$(2)) \
	      && tail -n 1 $(STARTS)/$$name.log | grep -q "^BENCH PASS"; then echo "pass $$name"; else echo "fail $$name"; fi; \
	  fi; \
	done < $(STARTS)/runs.txt >> $(STARTS)/results.txt
endef

check-bench-starts: check-cells
	@rm -rf $(STARTS) && mkdir -p $(STARTS) && touch $(STARTS)/results.txt
	@python3 -c "import json; print('\n'.join(json.load(open('$(CHECK_DESIGN)'))['bench']['plusargs']))" > $(STARTS)/runs.txt
	@(ls $(CHECK_CELLS)/*.v; for file in $(STARTS_MODELS) $(RESET_RTL) tb/qm_tb.sv $(ACCESS_CHECKS); do echo $$file; done) > $(STARTS)/rtl.f
	@(ls $(CHECK_CELLS)/*.v; for file in $(STARTS_MODELS) $(SLICE_NETLIST) $(TOP_NETLIST) $(CHECK_PACKAGE) tb/qm_tb.sv $(ACCESS_CHECKS); \
	  do echo $$file; done) > $(STARTS)/netlist.f
	$(call starts_runs,rtl,zero,zero,[ $$((position % 4)) -eq 2 ])
	$(call starts_runs,rtl,random:1,random,[ "$$plusargs" = "$(STARTS_RANDOM_RTL)" ])
	$(call starts_runs,netlist,,unknown,[ $$((position % 4)) -eq 0 ])
	$(call starts_runs,netlist,zero,zero,[ $$((position % 4)) -eq 3 ])
	$(call starts_runs,netlist,random:1,random,[ $$((position % 4)) -eq 1 ])
	@runs=$$(wc -l < $(STARTS)/results.txt); passed=$$(grep -c "^pass" $(STARTS)/results.txt); missing=""; \
	  for pair in rtl.zero rtl.random netlist.unknown netlist.zero netlist.random; do \
	    grep -q "\.$$pair$$" $(STARTS)/results.txt || missing="$$missing $$pair"; done; \
	  if [ -z "$$missing" ] && [ $$passed -eq $$runs ]; then verdict=PASS; else verdict=FAIL; fi; \
	  (echo "$$verdict bench_starts: $$passed of $$runs runs pass$${missing:+, none from$$missing}"; \
	   grep "^fail" $(STARTS)/results.txt) > $(STARTS_RESULT); \
	  cat $(STARTS_RESULT); [ $$verdict = PASS ]

# WORKLOAD PROBE
# A bench run of the RTL with flow/workload_probe.sv bound into the macro
# wrappers, which prints the read and write enables of each macro class over
# time. It served to choose the power workload and its window. PROBE_RUN
# gives the run's plusargs.
PROBE_RUN ?= +test=workload
PROBE := $(BUILD)/probe

workload-probe: check-cells
	@mkdir -p $(PROBE)
	@name=$$(echo "$(PROBE_RUN)" | tr -d '+' | tr ' ' ','); \
	(ls $(CHECK_CELLS)/*.v; for file in $(MACRO_MODELS) $(RESET_RTL) tb/qm_tb.sv flow/workload_probe.sv $(PROBE_RUN); \
	  do echo $$file; done) > $(PROBE)/$$name.f; \
	timeout $(CHECK_TIMEOUT) $(call run_sim_check,$(PROBE)/$$name.f,qm_tb,$(PROBE)/$$name.log,zero); \
	python3 flow/workload_probe.py $(PROBE)/$$name.log $(PROBE_WINDOW) > $(PROBE)/$$name.txt; status=$$?; \
	cat $(PROBE)/$$name.txt; exit $$status

# ALL OWN CHECKS
own-checks:
	@mkdir -p $(CHECKS)
	@rm -f $(addprefix $(CHECKS)/,$(addsuffix .txt,$(OWN_CHECKS)))
	@for check in $(subst _,-,$(OWN_CHECKS)); do $(MAKE) --no-print-directory check-$$check > /dev/null 2>&1; done; \
	status=0; for name in $(OWN_CHECKS); do \
	  if [ -f $(CHECKS)/$$name.txt ]; then head -1 $(CHECKS)/$$name.txt; else echo "FAIL $$name: no result"; fi; \
	  head -1 $(CHECKS)/$$name.txt 2>/dev/null | grep -q '^PASS' || status=1; \
	done; exit $$status

# BAD INPUTS
# Each own check is run on an input from tests/cases that it must fail. The
# target fails if any of them passes.
CASES := $(CHECKS)/cases
own-check-cases: check-cells
	@rm -rf $(CASES) && mkdir -p $(CASES)
	@status=0; expect_fail() { if head -1 $(CASES)/$$1.txt 2>/dev/null | grep -q "^FAIL.*$$2"; then \
	  echo "case $$1 failed as it must: $$(head -1 $(CASES)/$$1.txt)"; \
	  else echo "case $$1 was not caught"; status=1; fi; }; \
	for check in flat_timing clock_tree macro_paths; do \
	  python3 signoff/checks/timing_figures.py $$check --sessions tests/cases/flat_sessions_bad \
	    --log-patterns $(TIMING_LOG_PATTERNS) --out $(CASES)/$$check.txt > /dev/null; expect_fail $$check; \
	done; \
	python3 signoff/checks/slvt_share.py --level qm_slice tests/cases/slvt_heavy.v --macros $(CHECK_MACROS) \
	  --out $(CASES)/slvt_share.txt > /dev/null; expect_fail slvt_share; \
	python3 signoff/checks/outline.py --slice-def tests/cases/outline_square_slice.def --lef $(CELL_LEFS) \
	  --top-def tests/cases/outline_wide_channels.def --slice-lef tests/cases/outline_slice.lef \
	  --spare-prefix $(SPARE_PREFIX) --out $(CASES)/outline.txt > /dev/null; expect_fail outline; \
	sed -f tests/cases/spare_distance_lost_clusters.sed $(SLICE_DEF) > $(CASES)/spare_lost_clusters.def; \
	python3 signoff/checks/spare_distance.py --level qm_slice $(CASES)/spare_lost_clusters.def flow/qm_slice.tcl \
	  $(SPARE_DISTANCE_qm_slice) --lef $(SPARE_LEFS) --out $(CASES)/spare_distance.txt > /dev/null; expect_fail spare_distance; \
	mkdir -p $(CASES)/broken && sed -f tests/cases/scan_broken_chain.sed $(SLICE_NETLIST) > $(CASES)/broken/final.v; \
	python3 signoff/checks/scan_shift.py bench --level qm_slice --work $(CASES)/scan --cells $(CHECK_CELLS) \
	  --macro-models $(MACRO_MODELS) --top qm_slice --netlist $(CASES)/broken/final.v \
	  --netlists $(CASES)/broken/final.v --chains $(SLICE_CHAINS); \
	echo +bank_enable_off >> $(CASES)/scan/files.f; \
	timeout $(CHECK_TIMEOUT) $(call run_gate_sim_check,$(CASES)/scan/files.f,scan_tb,$(CASES)/scan/sim.log); \
	python3 signoff/checks/scan_shift.py judge --level qm_slice --work $(CASES)/scan --log $(CASES)/scan/sim.log \
	  --out $(CASES)/scan_shift.txt > /dev/null; expect_fail scan_shift; \
	sed -f tests/cases/reset_known_class_qualified.sed -f tests/cases/reset_known_valid_unreset.sed \
	  $(CHECK_RTL)/qm_egress_ctrl.sv > $(CASES)/qm_egress_ctrl.sv; \
	(ls $(CHECK_CELLS)/*.v; for file in $(MACRO_MODELS) $(subst $(CHECK_RTL)/qm_egress_ctrl.sv,$(CASES)/qm_egress_ctrl.sv,$(RESET_RTL)) \
	  signoff/checks/reset_known_tb.sv; do echo $$file; done) > $(CASES)/reset.f; \
	timeout $(CHECK_TIMEOUT) $(call run_sim_check,$(CASES)/reset.f,reset_known_tb,$(CASES)/reset.log); \
	python3 signoff/checks/reset_known.py --run rtl $(CASES)/reset.log --out $(CASES)/reset_known.txt > /dev/null; \
	expect_fail reset_known; \
	sed -f tests/cases/bench_starts_unknown_rows.sed tb/models/fakeregfile_128x64.sv > $(CASES)/fakeregfile_128x64.sv; \
	$(MAKE) --no-print-directory check-bench-starts STARTS_EVERY= STARTS=$(CASES)/bench_starts STARTS_RESULT=$(CASES)/bench_starts.txt \
	  STARTS_MODELS="$(subst tb/models/fakeregfile_128x64.sv,$(CASES)/fakeregfile_128x64.sv,$(MACRO_MODELS))" \
	  > /dev/null 2>&1; expect_fail bench_starts; \
	sed -f tests/cases/scan_complete_lost_chain.sed $(TOP_CHAINS) > $(CASES)/scan_chains.rpt; \
	python3 signoff/checks/scan_complete.py --level qm_top $(TOP_NETLIST) $(CASES)/scan_chains.rpt \
	  --spare-prefix $(SPARE_PREFIX) --out $(CASES)/scan_complete.txt > /dev/null; expect_fail scan_complete; \
	sed -f tests/cases/scan_complete_spare_name.sed $(TOP_NETLIST) > $(CASES)/spare_name.v; \
	python3 signoff/checks/scan_complete.py --level qm_top $(CASES)/spare_name.v $(TOP_CHAINS) \
	  --spare-prefix $(SPARE_PREFIX) --out $(CASES)/scan_complete_spare.txt > /dev/null; expect_fail scan_complete_spare; \
	mkdir -p $(CASES)/ir_top/ir && cp $(TOP_SIGNOFF)/report.json $(CASES)/ir_top/; \
	sed -f tests/cases/ir_sum_lost_slice.sed $(TOP_SIGNOFF)/ir/VDD.voltage.csv > $(CASES)/ir_top/ir/VDD.voltage.csv; \
	cp $(TOP_SIGNOFF)/ir/VSS.voltage.csv $(CASES)/ir_top/ir/; \
	python3 signoff/checks/ir_sum.py --top $(CASES)/ir_top --slice $(SLICE_SIGNOFF) --slices $(SLICES) \
	  --power VDD --ground VSS --supply $(SUPPLY_V) --limit $(IR_SUM_LIMIT) --out $(CASES)/ir_sum.txt > /dev/null; \
	expect_fail ir_sum; exit $$status

# HAND-OFF
# Views of both levels for integration, written from the final databases
# into build/handoff. The databases and the sign-off runs default to this
# checkout's build. SLICE_FINAL, TOP_FINAL, SLICE_SIGNOFF and TOP_SIGNOFF
# point handoff-files at those of another build, which it only reads.
HANDOFF ?= $(BUILD)/handoff
SLICE_FINAL ?= $(S)
TOP_FINAL ?= $(T)
HANDOFF_SLICE_SIGNOFF ?= $(BUILD)/signoff/qm_slice
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/qm_top
# The revision and the value that ID reads, from the RTL's package
REVISION_ID := $(shell sed -n "s/.*ID_VALUE = 32'h\([0-9A-Fa-f_]*\);.*/0x\1/p" $(RTL_PACKAGE) | tr -d _)
REVISION := 0x$(shell echo $(REVISION_ID) | tail -c 3)
HANDOFF_WORK := $(HANDOFF)/work
FINAL_qm_slice = $(SLICE_FINAL)
FINAL_qm_top = $(TOP_FINAL)
HANDOFF_MODES := func scan_shift mbist

# The sessions of the top take the folder of the slice's views from
# BLOCK_LIBS and read the view of each corner that they time. The read-back
# check reads the hand-off's own slice views.
HANDOFF_ENV_qm_top = BLOCK_LIBS=$(SLICE_FINAL)/views/qm_slice_ss.lib
READ_BACK_ENV_qm_top = BLOCK_LEFS=$(HANDOFF)/qm_slice.lef BLOCK_LIBS=$(HANDOFF)/qm_slice_ss.lib

.PHONY: handoff handoff-files handoff-sdc-check handoff-equiv handoff-cases bist-registers

# LAYOUT AND SLICE VIEWS
# The GDS is the flow's merged file. The slice's abstract and timing views are
# the ones that the top was built with.
$(HANDOFF)/qm_slice.gds: $(SLICE_FINAL)/13_final.gds
$(HANDOFF)/qm_top.gds: $(TOP_FINAL)/13_final.gds
$(HANDOFF)/qm_slice.lef: $(SLICE_FINAL)/views/qm_slice.lef
$(foreach corner,ss tt ff,$(eval $(HANDOFF)/qm_slice_$(corner).lib: $(SLICE_FINAL)/views/qm_slice_$(corner).lib))

$(addprefix $(HANDOFF)/,qm_slice.gds qm_top.gds qm_slice.lef qm_slice_ss.lib qm_slice_tt.lib qm_slice_ff.lib):
	@mkdir -p $(@D)
	cp $< $@

# TOP VIEWS
# The top's views are written from its own views constraints, without any
# driving cell, as the slice's are.
$(HANDOFF_WORK)/views_sdc/views.sdc: $(SDC_FILES_qm_top) constraints/qm_top/views.sdc
	@mkdir -p $(@D)
	@for file in $^; do grep -v set_driving_cell $$file > $(@D)/$$(basename $$file); done

# top_view CORNER SUFFIX
define top_view
$(HANDOFF)/qm_top_$(2).lib: flow/handoff_views.tcl $(TOP_FINAL)/13_final.odb $(SLICE_FINAL)/views/qm_slice_$(2).lib \
  $(HANDOFF_WORK)/views_sdc/views.sdc $(FLOW_COMMON) flow/qm_top.tcl flow/corners.tcl
	@echo "[handoff] qm_top view $(2)"
	@mkdir -p $(HANDOFF_WORK)/qm_top_view_$(2)
	@LEVEL=qm_top BUILD=$(HANDOFF_WORK)/qm_top_view_$(2) DB=$(TOP_FINAL)/13_final.odb CORNER=$(1) \
	  SDC=$(HANDOFF_WORK)/views_sdc/views.sdc OUT=$(HANDOFF) $(HANDOFF_ENV_qm_top) \
	  $$(call run_pnr,flow/handoff_views.tcl,$(HANDOFF_WORK)/qm_top_view_$(2).log) \
	  || (tail -30 $(HANDOFF_WORK)/qm_top_view_$(2).log; exit 1)
	@$$(call check_log,$(HANDOFF_WORK)/qm_top_view_$(2).log)
endef

$(eval $(call top_view,SS,ss))
$(eval $(call top_view,TT,tt))
$(eval $(call top_view,FF,ff))
$(HANDOFF)/qm_top.lef: $(HANDOFF)/qm_top_ss.lib ;

# PARASITICS
# handoff_spef LEVEL CORNER SUFFIX
define handoff_spef
$(HANDOFF)/$(1)_$(3).spef: flow/handoff_spef.tcl $(FINAL_$(1))/13_final.odb $(FLOW_COMMON) flow/$(1).tcl flow/corners.tcl
	@echo "[handoff] $(1) parasitics $(3)"
	@mkdir -p $(HANDOFF_WORK)
	@LEVEL=$(1) BUILD=$(HANDOFF_WORK) DB=$(FINAL_$(1))/13_final.odb CORNER=$(2) OUT=$$@ $(HANDOFF_ENV_$(1)) \
	  $$(call run_pnr,flow/handoff_spef.tcl,$(HANDOFF_WORK)/$(1)_$(3).spef.log) \
	  || (tail -30 $(HANDOFF_WORK)/$(1)_$(3).spef.log; exit 1)
	@$$(call check_log,$(HANDOFF_WORK)/$(1)_$(3).spef.log)
endef

$(foreach level,qm_slice qm_top,$(eval $(call handoff_spef,$(level),SS,ss))$(eval $(call handoff_spef,$(level),FF,ff)))

# CONSTRAINTS
# Each mode is read in a session of its own and written out resolved.
# handoff_sdc LEVEL MODE
define handoff_sdc
$(HANDOFF)/$(1)_$(2).sdc: flow/handoff_sdc.tcl $(FINAL_$(1))/13_final.odb $(SDC_FILES_$(1)) $(FLOW_COMMON) flow/$(1).tcl flow/corners.tcl
	@echo "[handoff] $(1) constraints $(2)"
	@mkdir -p $(HANDOFF_WORK)/$(1)_$(2)
	@LEVEL=$(1) BUILD=$(HANDOFF_WORK)/$(1)_$(2) DB=$(FINAL_$(1))/13_final.odb SDC=constraints/$(1)/$(2).sdc OUT=$$@ \
	  $(HANDOFF_ENV_$(1)) $$(call run_pnr,flow/handoff_sdc.tcl,$(HANDOFF_WORK)/$(1)_$(2).sdc.log) \
	  || (tail -30 $(HANDOFF_WORK)/$(1)_$(2).sdc.log; exit 1)
	@$$(call check_log,$(HANDOFF_WORK)/$(1)_$(2).sdc.log)
endef

$(foreach level,qm_slice qm_top,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# The slice's port budgets hold in all four placements. Functional and BIST
# modes share one set, and shift has its own.
$(HANDOFF)/qm_slice_budgets.sdc: flow/slice_budgets.py $(SDC_FILES_qm_slice)
	@mkdir -p $(@D)
	python3 flow/slice_budgets.py --constraints constraints/qm_slice --helper $(SDC_HELPER_DIR)/sdc.tcl \
	  --modes func mbist --out $@

$(HANDOFF)/qm_slice_budgets_scan_shift.sdc: flow/slice_budgets.py $(SDC_FILES_qm_slice)
	@mkdir -p $(@D)
	python3 flow/slice_budgets.py --constraints constraints/qm_slice --helper $(SDC_HELPER_DIR)/sdc.tcl \
	  --modes scan_shift --out $@

# SDC READ-BACK
# Every written SDC is read in a fresh session with only the level's final
# netlist and libraries, and fails on any error or timer warning but the one
# that the source constraints give as well.
# read_back LEVEL SDC RESULT
define read_back
	@mkdir -p $(dir $(3))
	@TOP=$(1) NETLIST=$(FINAL_$(1))/13_final.v SDC=$(2) $(READ_BACK_ENV_$(1)) \
	  $(call run_pnr,flow/handoff_sdc_check.tcl,$(3:.txt=.log)) || (tail -3 $(3:.txt=.log); exit 1)
	@sed -n '/^handoff: reading/,$$p' $(3:.txt=.log) > $(3:.txt=.read.log)
	@$(call check_sdc_read,$(3:.txt=.read.log))
	@grep "^handoff: read back" $(3:.txt=.read.log) | sed 's/^handoff: read back/PASS/' > $(3)
endef

# read_back_rules SDC_FOLDER RESULT_FOLDER
define read_back_rules
$(2)/qm_slice_%.txt: $(1)/qm_slice_%.sdc flow/handoff_sdc_check.tcl
	$$(call read_back,qm_slice,$$<,$$@)

$(2)/qm_top_%.txt: $(1)/qm_top_%.sdc flow/handoff_sdc_check.tcl $(HANDOFF)/qm_slice.lef $(HANDOFF)/qm_slice_ss.lib
	$$(call read_back,qm_top,$$<,$$@)
endef

$(eval $(call read_back_rules,$(HANDOFF),$(HANDOFF_WORK)/read_back))

HANDOFF_SDC := $(foreach level,qm_slice qm_top,$(foreach mode,$(HANDOFF_MODES),$(level)_$(mode))) \
  qm_slice_budgets qm_slice_budgets_scan_shift
$(HANDOFF)/sdc_read_back.txt: $(addprefix $(HANDOFF_WORK)/read_back/,$(addsuffix .txt,$(HANDOFF_SDC)))
	cat $^ > $@

handoff-sdc-check: $(HANDOFF)/sdc_read_back.txt

# FLAT NETLIST
# The four slices are inlined into the top from the final netlists, each
# under its instance name, and the result is proved equal to the two
# netlists it came from.
$(HANDOFF)/qm_top_flat.v: flow/handoff_flat.tcl $(SLICE_FINAL)/13_final.odb $(TOP_FINAL)/13_final.odb $(FLOW_COMMON)
	@echo "[handoff] flat netlist"
	@mkdir -p $(HANDOFF_WORK)
	@WORK=$(HANDOFF_WORK) TOP=qm_top SLICE_NETLIST=$(SLICE_FINAL)/13_final.v TOP_NETLIST=$(TOP_FINAL)/13_final.v OUT=$@ \
	  $(call run_pnr,flow/handoff_flat.tcl,$(HANDOFF_WORK)/qm_top_flat.log) \
	  || (tail -30 $(HANDOFF_WORK)/qm_top_flat.log; exit 1)
	@$(call check_log,$(HANDOFF_WORK)/qm_top_flat.log)

$(HANDOFF)/equivalence.txt: $(HANDOFF)/qm_top_flat.v
	@echo "[handoff] equivalence of the flat netlist"
	@TOP=qm_top CLOCKS="clk reg_clk" LIBRARIES=$(HANDOFF_WORK)/libraries.txt \
	  $(call run_equiv_netlists,$(HANDOFF_WORK)/equiv,$<,$(SLICE_FINAL)/13_final.v $(TOP_FINAL)/13_final.v) > $@ \
	  || (cat $@; exit 1)
	@cat $@

handoff-equiv: $(HANDOFF)/equivalence.txt

# MANIFEST
HANDOFF_FILES := $(addprefix $(HANDOFF)/,qm_slice.gds qm_top.gds qm_slice.lef qm_top.lef \
  $(foreach level,qm_slice qm_top,$(foreach corner,ss tt ff,$(level)_$(corner).lib)) \
  $(foreach level,qm_slice qm_top,$(foreach corner,ss ff,$(level)_$(corner).spef)) \
  $(addsuffix .sdc,$(HANDOFF_SDC)) qm_top_flat.v)
HANDOFF_READ := $(foreach level,SLICE TOP,$(addprefix $($(level)_FINAL)/,13_final.odb 13_final.v 13_final.gds)) \
  $(addprefix $(SLICE_FINAL)/views/,qm_slice.lef qm_slice_ss.lib qm_slice_tt.lib qm_slice_ff.lib)

$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) $(HANDOFF)/equivalence.txt $(HANDOFF)/sdc_read_back.txt flow/handoff_manifest.py FORCE
	@echo "[handoff] manifest"
	@$(PYTHON) flow/handoff_manifest.py --out $@ --commit "$$(git describe --always --dirty)" \
	  --revision $(REVISION) --revision-id $(REVISION_ID) \
	  --database qm_slice $(SLICE_FINAL) --database qm_top $(TOP_FINAL) --read $(HANDOFF_READ) \
	  --signoff qm_slice $(HANDOFF_SLICE_SIGNOFF)/report.json --signoff qm_top $(HANDOFF_TOP_SIGNOFF)/report.json \
	  --files $(HANDOFF_FILES) --equivalence $(HANDOFF)/equivalence.txt --read-back $(HANDOFF)/sdc_read_back.txt \
	  --note "qm_top_flat.v: the slices are inlined under u_slice0 to u_slice3, with no qm_slice module left, and fill, decap and tap cells are left out" \
	  --note "qm_slice.lef: the slice's own abstract; the top was routed against a copy with M5 opened in front of each pin" \
	  --note "SPEF: the kit has one set of extraction rules for every corner, so SS and FF carry the same wires" \
	  --note "qm_top_*.lib: the timing model leaves out exceptions given with -to, such as the reset pins' bound to their synchronizers"

handoff-files: $(HANDOFF)/MANIFEST

handoff: slice-route slice-views top-route
	@$(MAKE) --no-print-directory handoff-files

# BIST REGISTER MAP
# The committed table is written again from the RTL, and the target fails if
# it changed.
BIST_PACKAGE ?= $(RTL_PACKAGE)
BIST_DOC ?= doc/bist_registers.rst
BIST_WORK ?= $(BUILD)/doc

bist-registers:
	@mkdir -p $(BIST_WORK)
	@python3 flow/bist_registers.py --rtl rtl --package $(BIST_PACKAGE) --out $(BIST_WORK)/bist_registers.rst
	@if cmp -s $(BIST_WORK)/bist_registers.rst $(BIST_DOC); then echo "$(BIST_DOC) is up to date"; \
	  else cp $(BIST_WORK)/bist_registers.rst $(BIST_DOC); echo "$(BIST_DOC) was out of date and is written again"; exit 1; fi

# HAND-OFF CHECKS ON BAD INPUT
# The equivalence proof must find a flat netlist with one gate changed
# different, the read-back must refuse an SDC that sources other files and
# one that names a missing port, and the register table must change when the
# BIST base moves. The target fails if any of them passes.
HANDOFF_CASES := $(HANDOFF_WORK)/cases
$(eval $(call read_back_rules,$(HANDOFF_CASES),$(HANDOFF_CASES)/read_back))

handoff-cases: $(HANDOFF)/qm_top_flat.v $(HANDOFF)/qm_slice_func.sdc
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	@status=0; caught() { echo "case $$1 failed as it must: $$2"; }; missed() { echo "case $$1 was not caught"; status=1; }; \
	sed -f tests/cases/handoff_flat_gate.sed $(HANDOFF)/qm_top_flat.v > $(HANDOFF_CASES)/flat_gate.v; \
	if cmp -s $(HANDOFF)/qm_top_flat.v $(HANDOFF_CASES)/flat_gate.v; then echo "case flat_gate changed nothing"; status=1; \
	else TOP=qm_top CLOCKS="clk reg_clk" LIBRARIES=$(HANDOFF_WORK)/libraries.txt \
	  $(call run_equiv_netlists,$(HANDOFF_CASES)/equiv,$(HANDOFF_CASES)/flat_gate.v,$(SLICE_FINAL)/13_final.v $(TOP_FINAL)/13_final.v) \
	  > $(HANDOFF_CASES)/flat_gate.txt; result=$$?; \
	  if [ $$result -eq 1 ] && grep -q NOT-EQUIVALENT $(HANDOFF_CASES)/flat_gate.txt; then caught flat_gate "$$(cat $(HANDOFF_CASES)/flat_gate.txt)"; \
	  else missed flat_gate; fi; fi; \
	cp constraints/qm_slice/func.sdc $(HANDOFF_CASES)/qm_slice_sourcing.sdc; \
	sed -f tests/cases/handoff_sdc_port.sed $(HANDOFF)/qm_slice_func.sdc > $(HANDOFF_CASES)/qm_slice_port.sdc; \
	for case in sourcing:'depends on other files' port:'not found'; do \
	  name=$${case%%:*}; message=$${case#*:}; log=$(HANDOFF_CASES)/read_back/qm_slice_$$name.log; \
	  if $(MAKE) --no-print-directory $(HANDOFF_CASES)/read_back/qm_slice_$$name.txt > $(HANDOFF_CASES)/sdc_$$name.txt 2>&1; \
	  then missed sdc_$$name; elif grep -q "$$message" $$log; then caught sdc_$$name "$$(grep -m1 "$$message" $$log)"; \
	  else echo "case sdc_$$name failed without its message"; status=1; fi; \
	done; \
	sed -f tests/cases/bist_registers_base.sed $(RTL_PACKAGE) > $(HANDOFF_CASES)/qm_pkg.sv; cp doc/bist_registers.rst $(HANDOFF_CASES)/bist_registers.rst; \
	if $(MAKE) --no-print-directory bist-registers BIST_PACKAGE=$(HANDOFF_CASES)/qm_pkg.sv BIST_DOC=$(HANDOFF_CASES)/bist_registers.rst \
	  BIST_WORK=$(HANDOFF_CASES)/doc > $(HANDOFF_CASES)/bist_registers.txt 2>&1; \
	then missed bist_registers; elif grep -q 'out of date' $(HANDOFF_CASES)/bist_registers.txt; \
	then caught bist_registers "$$(grep -m1 'out of date' $(HANDOFF_CASES)/bist_registers.txt)"; \
	else echo "case bist_registers failed without its message"; status=1; fi; \
	exit $$status
