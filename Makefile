include flow/config.mk
include tools/tools.mk

BUILD  := build/flow
FINAL  := $(BUILD)/final
LOGS   := $(BUILD)/logs
REPORT := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

export DESIGN PLATFORM_DIR THREADS SDC SDC_HELPER_DIR RTL_FILES SYNTH_EFFORT SYNC_MODULES
export CELL_LIBS FAST_CELL_LIBS TYP_CELL_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE
export CELL_GDS LAYER_MAP RC_RULES SHIFT_SDC
export TIMING_EXTRACT = $(EXTRACT_RUN)
export BUILD_DIR := $(BUILD)
export NETLIST   := $(BUILD)/1_synth.v
export SYNTH_DIR := $(BUILD)/synth

.PHONY: all flow synth floorplan place cts repair groute route eco finish gds views check image clean versions FORCE
all: flow
flow: gds

# INPUT STAMPS
# A stage reruns when the content of its inputs or the command that runs it
# changes; the dates of the files do not count.
define stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(2)'; md5sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

LAYOUT_COMMON := flow/config.tcl flow/load.tcl flow/extract.tcl flow/report_stage.tcl $(SDC) $(CELL_LIBS) $(MACRO_LIBS)

# SYNTHESIS
synth: $(NETLIST)
$(STAMPS)/1_synth.md5: FORCE
	$(call stamp,$(RTL_FILES) $(SDC) $(SYNTH_SCRIPT) tools/synchronizers.tcl flow/config.mk,$(SYNTH_RUN) $(DONT_USE) $(SYNTH_EFFORT))
$(NETLIST): $(STAMPS)/1_synth.md5
	@mkdir -p $(LOGS) $(SYNTH_DIR)
	$(SYNC_LIST_RUN) > $(LOGS)/1_synchronizers.log 2>&1 || { tail -20 $(LOGS)/1_synchronizers.log; exit 1; }
	$(SYNTH_RUN) > $(LOGS)/1_synth.log 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	cp $(SYNTH_DIR)/$(DESIGN).v $@
	@grep -E '^(cells|registers|area|worst slack|total negative slack) ' $(LOGS)/1_synth.log

# LAYOUT STAGES
# layout_stage name, input (netlist or checkpoint), script, further inputs
define layout_stage
$(STAMPS)/$(1).md5: $(2) FORCE
	$$(call stamp,$(2) $(3) $(4) $(LAYOUT_COMMON),$$(PNR_RUN))
$(BUILD)/$(1).odb: $(STAMPS)/$(1).md5
	@mkdir -p $(LOGS) $(REPORT)
	STAGE=$(1) STAGE_INPUT=$(2) $$(PNR_RUN) $(3) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@cat $(REPORT)/$(1).txt
endef

$(eval $(call layout_stage,2_1_floorplan,$(NETLIST),flow/floorplan.tcl))
$(eval $(call layout_stage,2_2_macros,$(BUILD)/2_1_floorplan.odb,flow/macros.tcl))
$(eval $(call layout_stage,2_3_pins,$(BUILD)/2_2_macros.odb,flow/pins.tcl,flow/pin_table.tcl flow/pin_places.tsv))
$(eval $(call layout_stage,2_4_scan_swap,$(BUILD)/2_3_pins.odb,flow/scan_swap.tcl))
$(eval $(call layout_stage,2_5_pdn,$(BUILD)/2_4_scan_swap.odb,flow/pdn.tcl,flow/taps.tcl))
$(eval $(call layout_stage,3_1_global_place,$(BUILD)/2_5_pdn.odb,flow/global_place.tcl))
$(eval $(call layout_stage,3_2_scan_stitch,$(BUILD)/3_1_global_place.odb,flow/scan_stitch.tcl,flow/scan_rules.tcl $(SYNTH_DIR)/synchronizers.txt))
$(eval $(call layout_stage,3_3_place,$(BUILD)/3_2_scan_stitch.odb,flow/place.tcl))
$(eval $(call layout_stage,4_cts,$(BUILD)/3_3_place.odb,flow/cts_trial.tcl))
$(eval $(call layout_stage,4_1_scan_order,$(BUILD)/4_cts.odb,flow/scan_order.tcl,flow/scan_rules.tcl $(SYNTH_DIR)/synchronizers.txt))
$(eval $(call layout_stage,4_2_cts_repair,$(BUILD)/4_1_scan_order.odb,flow/cts_repair.tcl,flow/slvt.tcl))
$(eval $(call layout_stage,4_3_shift_hold,$(BUILD)/4_2_cts_repair.odb,flow/shift_hold.tcl,$(SHIFT_SDC)))
$(eval $(call layout_stage,5_1_global_route,$(BUILD)/4_3_shift_hold.odb,flow/global_route.tcl,flow/slvt.tcl))
$(eval $(call layout_stage,5_2_detail_route,$(BUILD)/5_1_global_route.odb,flow/detail_route.tcl))
$(eval $(call layout_stage,5_3_eco_shift,$(BUILD)/5_2_detail_route.odb,flow/eco.tcl,flow/slvt.tcl $(SHIFT_SDC)))
$(eval $(call layout_stage,5_4_eco_func,$(BUILD)/5_3_eco_shift.odb,flow/eco.tcl,flow/slvt.tcl $(ECO_REPAIR_HOOK)))
$(eval $(call layout_stage,5_5_vt_swap,$(BUILD)/5_4_eco_func.odb,flow/vt_swap.tcl))
$(eval $(call layout_stage,6_finish,$(BUILD)/5_5_vt_swap.odb,flow/finish.tcl))

floorplan: $(BUILD)/2_5_pdn.odb
place: $(BUILD)/3_3_place.odb
cts: $(BUILD)/4_cts.odb $(REPORT)/clock_report.txt
repair: $(BUILD)/4_2_cts_repair.odb
groute: $(BUILD)/5_1_global_route.odb
route: $(BUILD)/5_2_detail_route.odb
eco: $(BUILD)/5_4_eco_func.odb
finish: $(FINAL)/$(DESIGN).def

# FINAL DATABASE AND GDS
# Sign-off reads the final DEF, the GDS and the synthesized netlist under
# these names (signoff/rbt.toml).
$(FINAL)/$(DESIGN).def: $(BUILD)/6_finish.odb flow/final_def.tcl
	STAGE=final STAGE_INPUT=$< FINAL_DEF=$@ $(PNR_RUN) flow/final_def.tcl > $(LOGS)/final_def.log 2>&1 || { tail -20 $(LOGS)/final_def.log; exit 1; }

gds: $(FINAL)/$(DESIGN).gds
$(FINAL)/$(DESIGN).gds: $(FINAL)/$(DESIGN).def flow/def_to_gds.py
	$(LAYOUT_VIEWER_RUN) -rd def_file=$(abspath $<) -rd gds_file=$(abspath $@) -rd top=$(DESIGN) \
	  -rd tech_lef=$(TECH_LEF) -rd lefs="$(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" \
	  -rd layer_map=$(LAYER_MAP) -rd empty_cells="$(EMPTY_CELLS)" \
	  -r flow/def_to_gds.py > $(LOGS)/gds.log 2>&1 || { tail -20 $(LOGS)/gds.log; exit 1; }
	@tail -3 $(LOGS)/gds.log

# CHECKS
# The stages build and print their figures; the checks judge them against the
# targets and fail on a miss.
.PHONY: check-floorplan check-floorplan-routed check-route check-clocks
check: check-floorplan check-floorplan-routed check-route check-clocks

floorplan_check = STAGE=$(1) STAGE_INPUT=$< CHAIN_RECORD=$(2) $(PNR_RUN) scripts/check_floorplan.tcl > $(LOGS)/$(1).log 2>&1 \
	  || { grep -E '^(FAIL|Error)' $(LOGS)/$(1).log; exit 1; }

check-floorplan: $(BUILD)/3_3_place.odb
	@rm -f $(REPORT)/check_floorplan.txt
	$(call floorplan_check,check_floorplan,$(BUILD)/scan_chains_placed.tsv)
	@grep -c '^PASS' $(REPORT)/check_floorplan.txt | sed 's/^/floorplan rules passed: /'

check-floorplan-routed: $(FINAL)/$(DESIGN).odb
	@rm -f $(REPORT)/check_floorplan_routed.txt
	$(call floorplan_check,check_floorplan_routed,$(BUILD)/scan_chains.tsv)
	@cat $(REPORT)/check_floorplan_routed.txt

# An ECO stage that changed nothing passes its input through, routing and all.
check-route: $(BUILD)/5_4_eco_func.odb
	@scripts/check_route.sh $(REPORT)/5_2_detail_route.drc.rpt $(REPORT)/5_2_detail_route.txt
	@for stage in 5_3_eco_shift 5_4_eco_func; do \
	  if grep -Eq '^eco_cells_changed +0$$' $(REPORT)/$$stage.txt; then echo "$$stage changed nothing"; \
	  else scripts/check_route.sh $(REPORT)/$$stage.drc.rpt $(REPORT)/$$stage.txt || exit 1; fi; \
	done

# CLOCK REPORTS
# The clock-tree trial is reported at SS on estimated wires, the routed
# database at every corner on extracted wires, one corner a session.
CLOCK_CORNERS := SS TT FF
clock_libs_SS := $(CELL_LIBS)
clock_libs_TT := $(TYP_CELL_LIBS)
clock_libs_FF := $(FAST_CELL_LIBS)
# Any routed database can be reported by naming it, without the flow's stages.
CLOCK_DB      ?= $(FINAL)/$(DESIGN).odb
CLOCK_RECORDS := runs/clocks

$(REPORT)/clock_report.txt: $(BUILD)/4_cts.odb scripts/clock_report.tcl
	@rm -f $@ $(REPORT)/clock_report.rc
	-STAGE=clock_report STAGE_INPUT=$< CLOCK_REPORT=$@ $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_report.log 2>&1; \
	  echo $$? > $(REPORT)/clock_report.rc
	@test -f $@ && cat $@ || { tail -5 $(LOGS)/clock_report.log; exit 1; }

$(REPORT)/clock_report_%.txt: $(CLOCK_DB) scripts/clock_report.tcl
	@mkdir -p $(REPORT) $(LOGS) $(CLOCK_RECORDS)
	@rm -f $@ $(REPORT)/clock_report_$*.rc
	-STAGE=clock_report_$* STAGE_INPUT=$< CLOCK_REPORT=$@ CLOCK_CORNER=$* CELL_LIBS="$(clock_libs_$*)" \
	  $(PNR_RUN) scripts/clock_report.tcl > $(LOGS)/clock_report_$*.log 2>&1; \
	  echo $$? > $(REPORT)/clock_report_$*.rc
	@test -f $@ && cat $@ || { tail -5 $(LOGS)/clock_report_$*.log; exit 1; }
	@cp $@ $(CLOCK_RECORDS)/clock_report_$*.txt

# A corner passes only with exit status 0 and the verdict as the last line,
# so that a session that stopped early fails.
check-clocks: $(foreach corner,$(CLOCK_CORNERS),$(REPORT)/clock_report_$(corner).txt)
	@for corner in $(CLOCK_CORNERS); do \
	  test "$$(cat $(REPORT)/clock_report_$$corner.rc)" = 0 && tail -1 $(REPORT)/clock_report_$$corner.txt | grep -q '^PASS' \
	    || { grep FAIL $(REPORT)/clock_report_$$corner.txt || tail -3 $(LOGS)/clock_report_$$corner.log; exit 1; }; \
	done
	@echo "clock targets met at $(CLOCK_CORNERS)"

# Measured clock pin latencies for the chip top, one session for each mode and
# corner, joined in corner order. The hand-off folder is named here, the first
# rule that writes into it.
HANDOFF       := $(BUILD)/handoff
CLOCK_MODES   := func shift
latency_sdc_func  := $(SDC)
latency_sdc_shift := $(SHIFT_SDC)
latency_parts := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),$(HANDOFF)/clock_latency_$(mode)_$(corner).txt))

$(HANDOFF)/clock_latency_%.txt: $(CLOCK_DB) scripts/clock_latency.tcl $(SDC) $(SHIFT_SDC)
	@mkdir -p $(HANDOFF) $(LOGS)
	@rm -f $@
	STAGE=clock_latency_$* STAGE_INPUT=$< CLOCK_LATENCY_PART=$@ CLOCK_MODE=$(word 1,$(subst _, ,$*)) \
	  CLOCK_CORNER=$(word 2,$(subst _, ,$*)) SDC=$(latency_sdc_$(word 1,$(subst _, ,$*))) \
	  CELL_LIBS="$(clock_libs_$(word 2,$(subst _, ,$*)))" \
	  $(PNR_RUN) scripts/clock_latency.tcl > $(LOGS)/clock_latency_$*.log 2>&1 \
	  || { rm -f $@; grep -E '^(FAIL|Error)' $(LOGS)/clock_latency_$*.log || tail -5 $(LOGS)/clock_latency_$*.log; exit 1; }

.PHONY: clock-latency
clock-latency: $(HANDOFF)/clock_latency.txt
$(HANDOFF)/clock_latency.txt: $(latency_parts)
	awk 'FNR > 2 || NR == FNR' $^ > $@
	@mkdir -p $(CLOCK_RECORDS)
	cp $@ $(CLOCK_RECORDS)/clock_latency.txt
	@cat $@

# HOLD CELLS
# Hold buffers and delay cells by the path they sit on, against the release
# 1.1 ceiling. Any database can be counted by naming it (HOLD_DB=...).
HOLD_DB         ?= $(FINAL)/$(DESIGN).odb
HOLD_CELL_LIMIT ?= 10000

.PHONY: hold-cells
hold-cells: $(HOLD_DB) scripts/hold_cells.tcl
	@mkdir -p $(REPORT) $(LOGS)
	@rm -f $(REPORT)/hold_cells.txt
	HOLD_DB=$< HOLD_CELL_LIMIT=$(HOLD_CELL_LIMIT) HOLD_REPORT=$(REPORT)/hold_cells.txt \
	  $(PNR_RUN) scripts/hold_cells.tcl > $(LOGS)/hold_cells.log 2>&1 \
	  || { cat $(REPORT)/hold_cells.txt 2>/dev/null || tail -5 $(LOGS)/hold_cells.log; exit 1; }
	@cat $(REPORT)/hold_cells.txt

# WORST PATHS
# Setup at SS and hold at FF on the routed, extracted database, one mode and
# corner a session: name, mode, corner, max or min, count.
define worst_paths
$(REPORT)/paths_$(1).txt: $(FINAL)/$(DESIGN).odb scripts/worst_paths.tcl
	STAGE=paths_$(1) STAGE_INPUT=$$< SDC=constraints/$(2).sdc CELL_LIBS="$$(clock_libs_$(3))" PATH_MODE=$(2) \
	  PATH_CORNER=$(3) PATH_DELAY=$(4) PATH_COUNT=$(5) PATH_REPORT=$$@ \
	  $$(PNR_RUN) scripts/worst_paths.tcl > $(LOGS)/paths_$(1).log 2>&1 || { tail -20 $(LOGS)/paths_$(1).log; exit 1; }
	@tail -1 $$@
endef
$(eval $(call worst_paths,func_setup_SS,func,SS,max,30))
$(eval $(call worst_paths,func_hold_FF,func,FF,min,30))
$(eval $(call worst_paths,shift_setup_SS,shift,SS,max,10))
$(eval $(call worst_paths,shift_hold_FF,shift,FF,min,10))

.PHONY: worst-paths
worst-paths: $(foreach name,func_setup_SS func_hold_FF shift_setup_SS shift_hold_FF,$(REPORT)/paths_$(name).txt)

image: runs/placed.png runs/layout.png
runs/layout.png: $(FINAL)/$(DESIGN).def flow/save_image.tcl
	@rm -f $@
	IMAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(REPORT)/layout_full.png) \
	  $(VIEWER_RUN) $(abspath flow/save_image.tcl) > $(LOGS)/layout_image.log 2>&1
	@test -s $(REPORT)/layout_full.png || { tail -3 $(LOGS)/layout_image.log; exit 1; }
	$(IMAGE_SHRINK) $(REPORT)/layout_full.png PNG8:$@
	@ls -l $@

runs/placed.png: $(BUILD)/3_3_place.odb flow/save_image.tcl
	@rm -f $@
	IMAGE_DEF=$(abspath $(BUILD)/3_3_place.def) IMAGE_FILE=$(abspath $(REPORT)/placed_full.png) \
	  $(VIEWER_RUN) $(abspath flow/save_image.tcl) > $(LOGS)/image.log 2>&1
	@test -s $(REPORT)/placed_full.png || { tail -3 $(LOGS)/image.log; exit 1; }
	$(IMAGE_SHRINK) $(REPORT)/placed_full.png PNG8:$@
	@ls -l $@

# HAND-OFF VIEWS
# The views and the hand-off read the final database, DEF and GDS in
# ROUTED_DIR. Naming a folder other than the flow's own takes them as they
# stand, without the flow's stages (ROUTED_DIR=build/base/final).
ROUTED_DIR   ?= $(FINAL)
ROUTED_DB    := $(ROUTED_DIR)/$(DESIGN).odb
VIEWS        := $(BUILD)/views
VIEW_CORNERS := SS TT FF
view_libs_SS := $(CELL_LIBS)
view_libs_TT := $(TYP_CELL_LIBS)
view_libs_FF := $(FAST_CELL_LIBS)

views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).lib $(VIEWS)/$(DESIGN)_shift_$(corner).lib) \
       $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
$(VIEWS)/func_views.sdc: $(SDC)
$(VIEWS)/shift_views.sdc: $(SHIFT_SDC)
$(VIEWS)/func_views.sdc $(VIEWS)/shift_views.sdc:
	@mkdir -p $(VIEWS)
	grep -v set_driving_cell $< > $@
$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc
	@mkdir -p $(VIEWS)
	cp $< $@
# One extraction of the final DEF, by OpenROAD's extractor as sign-off
# extracts it (flow/extract.tcl gives the reason), serves the views of every
# mode and corner and goes to the chip top under each corner's name: the kit
# has one set of RC rules, so the corners' parasitics are the same.
$(VIEWS)/$(DESIGN).spef: $(ROUTED_DIR)/$(DESIGN).def flow/extract.tcl
	@mkdir -p $(VIEWS) $(LOGS)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@ $(EXTRACT_RUN) flow/extract.tcl > $(LOGS)/extract.log 2>&1 \
	  || { tail -20 $(LOGS)/extract.log; exit 1; }
	@grep -E '^via |RCX-0045' $(LOGS)/extract.log
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef): $(VIEWS)/$(DESIGN).spef
	ln -f $< $@

$(VIEWS)/$(DESIGN)_%.lib: $(ROUTED_DB) $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/func_views.sdc flow/views.tcl
	@mkdir -p $(LOGS)
	STAGE=views STAGE_INPUT=$< VIEW_DIR=$(VIEWS) VIEW_MODE=func VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(VIEWS)/func_views.sdc \
	  VIEW_SPEF=$(VIEWS)/$(DESIGN)_$*.spef $(PNR_RUN) flow/views.tcl > $(LOGS)/views_$*.log 2>&1 || { tail -20 $(LOGS)/views_$*.log; exit 1; }
	@ls $(VIEWS)
$(VIEWS)/$(DESIGN)_shift_%.lib: $(ROUTED_DB) $(VIEWS)/$(DESIGN)_%.spef $(VIEWS)/shift_views.sdc flow/views.tcl
	@mkdir -p $(LOGS)
	STAGE=views STAGE_INPUT=$< VIEW_DIR=$(VIEWS) VIEW_MODE=shift VIEW_CORNER=$* VIEW_LIBS="$(view_libs_$*)" VIEW_SDC=$(VIEWS)/shift_views.sdc \
	  VIEW_SPEF=$(VIEWS)/$(DESIGN)_$*.spef $(PNR_RUN) flow/views.tcl > $(LOGS)/views_shift_$*.log 2>&1 || { tail -20 $(LOGS)/views_shift_$*.log; exit 1; }
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v: $(VIEWS)/$(DESIGN)_SS.lib ;

$(FINAL)/$(DESIGN).odb: $(FINAL)/$(DESIGN).def

# HAND-OFF
# The hand-off folder holds what the chip top receives, with a manifest, and
# the checks below read the copies in it.
HANDOFF_RECORDS := runs/handoff
HANDOFF_LAYOUT  := $(DESIGN).odb $(DESIGN).def $(DESIGN).gds
HANDOFF_VIEWS   := $(DESIGN).lef $(DESIGN).v \
                   $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_shift_$(corner).lib $(DESIGN)_$(corner).spef)
HANDOFF_MODES   := func shift
HANDOFF_SDCS    := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(mode)_$(corner).sdc))
HANDOFF_FILES   := $(HANDOFF_LAYOUT) $(HANDOFF_VIEWS) $(HANDOFF_SDCS) $(DESIGN)_pins.txt clock_latency.txt integration.rst
# The black box and the flat run may differ by this much at any port (ps),
# in either mode. FF is the hold corner, where some ports keep less than
# 10 ps of hold slack, so the box may err there by less.
box_tolerance_SS ?= 5
box_tolerance_TT ?= 5
box_tolerance_FF ?= 2
BOX_MODES        := func shift
box_reports      := $(foreach mode,$(BOX_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORT)/handoff_box_$(mode)_$(corner).txt))
.SECONDARY: $(subst handoff_box_,handoff_flat_,$(box_reports))

.PHONY: pin-order handoff
pin-order: $(HANDOFF)/$(DESIGN)_pins.txt
$(HANDOFF)/$(DESIGN)_pins.txt: $(ROUTED_DB) scripts/pin_order.tcl flow/config.tcl
	@mkdir -p $(HANDOFF) $(LOGS) $(HANDOFF_RECORDS)
	STAGE_INPUT=$< PIN_ORDER=$@ PIN_SUMMARY=$(HANDOFF)/$(DESIGN)_pins_summary.txt \
	  $(PNR_RUN) scripts/pin_order.tcl > $(LOGS)/pin_order.log 2>&1 \
	  || { rm -f $@; grep -E '^(FAIL|Error)' $(LOGS)/pin_order.log || tail -5 $(LOGS)/pin_order.log; exit 1; }
	cp $(HANDOFF)/$(DESIGN)_pins_summary.txt $(HANDOFF_RECORDS)/$(DESIGN)_pins_summary.txt
	@tail -1 $(HANDOFF_RECORDS)/$(DESIGN)_pins_summary.txt

$(addprefix $(HANDOFF)/,$(HANDOFF_LAYOUT)): $(HANDOFF)/%: $(ROUTED_DIR)/%
	@mkdir -p $(HANDOFF)
	cp $< $@
$(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(HANDOFF)
	cp $< $@
$(HANDOFF)/integration.rst: doc/integration.rst
	@mkdir -p $(HANDOFF)
	cp $< $@

# LEF against DEF
$(REPORT)/handoff_lef.txt: $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def scripts/lef_check.py
	@mkdir -p $(REPORT)
	python3 scripts/lef_check.py $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).def $(TECH_LEF) --lefs $(CELL_LEFS) $(MACRO_LEFS) --report $@.new \
	  || { mv $@.new $@.failed; exit 1; }
	@mv $@.new $@

# Black box against flat timing, for each mode at each corner. box_rules
# gives a mode's two pattern rules, whose stem is the corner: mode, view name
# before the corner, constraints without driving cells.
define box_rules
$(REPORT)/handoff_flat_$(1)_%.txt: $(HANDOFF)/$(DESIGN).odb $(HANDOFF)/$(DESIGN)_%.spef $(3) scripts/blackbox_timing.tcl
	@mkdir -p $(REPORT) $(LOGS)
	BOX_VIEW=flat BOX_MODE=$(1) BOX_CORNER=$$* BOX_DB=$$< BOX_SPEF=$(HANDOFF)/$(DESIGN)_$$*.spef BOX_SDC=$(3) BOX_FLAT=$$@.new \
	  CELL_LIBS="$$(view_libs_$$*)" $$(PNR_RUN) scripts/blackbox_timing.tcl > $(LOGS)/handoff_flat_$(1)_$$*.log 2>&1 \
	  || { tail -20 $(LOGS)/handoff_flat_$(1)_$$*.log; exit 1; }
	@mv $$@.new $$@
$(REPORT)/handoff_box_$(1)_%.txt: $(REPORT)/handoff_flat_$(1)_%.txt $(HANDOFF)/$(2)%.lib $(HANDOFF)/$(DESIGN).v scripts/blackbox_timing.tcl
	BOX_VIEW=model BOX_MODE=$(1) BOX_CORNER=$$* BOX_LIB=$(HANDOFF)/$(2)$$*.lib BOX_NETLIST=$(HANDOFF)/$(DESIGN).v BOX_FLAT=$$< \
	  BOX_REPORT=$$@.new BOX_TOLERANCE=$$(box_tolerance_$$*) $$(PNR_RUN) scripts/blackbox_timing.tcl > $(LOGS)/handoff_box_$(1)_$$*.log 2>&1 \
	  || { mv $$@.new $$@.failed; grep -E '^(FAIL|Error)' $$@.failed $(LOGS)/handoff_box_$(1)_$$*.log | head -20; exit 1; }
	@mv $$@.new $$@
endef
$(eval $(call box_rules,func,$(DESIGN)_,$(VIEWS)/func_views.sdc))
$(eval $(call box_rules,shift,$(DESIGN)_shift_,$(VIEWS)/shift_views.sdc))

# Hand-off constraints, one for each mode and corner, each written in a
# session of its own with only that corner loaded, on the hand-off's own
# netlist and parasitics. The comparison reads sign-off's outputs of the
# same commit, in the folder that make signoff writes, so it runs first.
SIGNOFF_OUT       := build/signoff/$(DESIGN)
HANDOFF_LIB_DIR   := $(HANDOFF)/liberty
handoff_sdc_func  := $(SDC)
handoff_sdc_shift := $(SHIFT_SDC)
# Hand-off timing and sign-off may differ by this much at any port (ps).
HANDOFF_TOLERANCE ?= 1
.SECONDARY: $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),\
              $(REPORT)/handoff_ports_$(mode)_$(corner).txt $(REPORT)/handoff_project_$(mode)_$(corner).txt)) \
            $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LIB_DIR)/$(corner).list)

# Liberty for the chip top's timer, one folder a corner. Sign-off times with
# copies of the sequential libraries in which the ICG's clock arcs have no
# condition, and the hand-off carries the same copies, byte for byte (the
# power arcs keep theirs), so that the top's timer passes clock edges through
# the clock gates as sign-off does.
$(HANDOFF_LIB_DIR)/%.list: $(CELL_LIBS) $(TYP_CELL_LIBS) $(FAST_CELL_LIBS) $(MACRO_LIBS)
	@rm -rf $(HANDOFF_LIB_DIR)/$* $@
	@mkdir -p $(HANDOFF_LIB_DIR)/$*
	@for lib in $(view_libs_$*) $(MACRO_LIBS); do \
	  copy=$(HANDOFF_LIB_DIR)/$*/$$(basename $$lib); \
	  case $$lib in \
	    *_SEQ_*) sed '/timing_type : combinational/{n;s/when : "(ENA) + (!ENA \* SE)";//}' $$lib > $$copy; \
	             ! cmp -s $$lib $$copy || { echo "$$lib: no ICG condition to remove"; exit 1; } ;; \
	    *) cp $$lib $$copy ;; \
	  esac; \
	  echo $$copy >> $@.new; \
	done
	@mv $@.new $@

# The copies, named in the manifest by their place in the hand-off folder.
HANDOFF_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(addprefix liberty/$(corner)/,$(notdir $(view_libs_$(corner)) $(MACRO_LIBS))))
.PHONY: handoff-liberty
handoff-liberty: $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LIB_DIR)/$(corner).list)

.PHONY: handoff-sdc
handoff-sdc: $(addprefix $(HANDOFF)/,$(HANDOFF_SDCS))
$(addprefix $(HANDOFF)/,$(HANDOFF_SDCS)): $(HANDOFF)/$(DESIGN)_%.sdc: scripts/handoff_sdc.tcl $(SDC) $(SHIFT_SDC) $(HANDOFF)/$(DESIGN).v \
    $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LIB_DIR)/$(corner).list $(HANDOFF)/$(DESIGN)_$(corner).spef)
	@mkdir -p $(LOGS)
	@rm -f $@
	DESIGN=$(DESIGN) HANDOFF_MODE=$(word 1,$(subst _, ,$*)) HANDOFF_CORNER=$(word 2,$(subst _, ,$*)) \
	  HANDOFF_SDC_IN=$(handoff_sdc_$(word 1,$(subst _, ,$*))) HANDOFF_SDC_OUT=$@ HANDOFF_NETLIST=$(HANDOFF)/$(DESIGN).v \
	  HANDOFF_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" HANDOFF_LIBS="$$(cat $(HANDOFF_LIB_DIR)/$(word 2,$(subst _, ,$*)).list)" \
	  HANDOFF_SPEF=$(HANDOFF)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef \
	  $(TIMER_RUN) scripts/handoff_sdc.tcl > $(LOGS)/handoff_sdc_$*.log 2>&1 \
	  || { rm -f $@; grep -E '^(FAIL|Error)' $(LOGS)/handoff_sdc_$*.log || tail -5 $(LOGS)/handoff_sdc_$*.log; exit 1; }
	@grep '^reference' $(LOGS)/handoff_sdc_$*.log

# Hand-off constraints in a plain timer at each corner, which may open no
# file outside the hand-off folder but its own runtime and this script. The
# same ports are timed under the project's constraints, helper included, for
# the inputs, of which sign-off gives no figure for each port. timer_rules
# gives a mode's three pattern rules, whose stem is the corner.
define timer_rules
$(REPORT)/handoff_ports_$(1)_%.txt: $(HANDOFF)/$(DESIGN)_$(1)_%.sdc $(HANDOFF_LIB_DIR)/%.list $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.spef \
    scripts/handoff_timer.tcl scripts/handoff_timer.py
	@mkdir -p $(REPORT) $(LOGS)
	@rm -f $$@
	DESIGN=$(DESIGN) TIMER_LIBS="$$$$(cat $(HANDOFF_LIB_DIR)/$$*.list)" TIMER_NETLIST=$(HANDOFF)/$(DESIGN).v \
	  TIMER_SPEF=$(HANDOFF)/$(DESIGN)_$$*.spef TIMER_SDC=$$< TIMER_REPORT=$$@ \
	  python3 scripts/handoff_timer.py run --folder $(HANDOFF) --trace $(LOGS)/handoff_ports_$(1)_$$*.trace --write $$@ \
	  --script scripts/handoff_timer.tcl -- $$(PLAIN_TIMER_RUN) scripts/handoff_timer.tcl > $(LOGS)/handoff_ports_$(1)_$$*.log 2>&1 \
	  || { rm -f $$@; grep -E '^(FAIL|Error)' $(LOGS)/handoff_ports_$(1)_$$*.log || tail -5 $(LOGS)/handoff_ports_$(1)_$$*.log; exit 1; }
	@tail -1 $(LOGS)/handoff_ports_$(1)_$$*.log
$(REPORT)/handoff_project_$(1)_%.txt: $(HANDOFF_LIB_DIR)/%.list $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_%.spef $(handoff_sdc_$(1)) \
    scripts/handoff_timer.tcl
	@mkdir -p $(REPORT) $(LOGS)
	@rm -f $$@
	DESIGN=$(DESIGN) TIMER_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" TIMER_LIBS="$$$$(cat $(HANDOFF_LIB_DIR)/$$*.list)" \
	  TIMER_NETLIST=$(HANDOFF)/$(DESIGN).v TIMER_SPEF=$(HANDOFF)/$(DESIGN)_$$*.spef TIMER_SDC=$(handoff_sdc_$(1)) TIMER_REPORT=$$@ \
	  $$(TIMER_RUN) scripts/handoff_timer.tcl > $(LOGS)/handoff_project_$(1)_$$*.log 2>&1 \
	  || { rm -f $$@; tail -5 $(LOGS)/handoff_project_$(1)_$$*.log; exit 1; }
$(REPORT)/handoff_timing_$(1)_%.txt: $(REPORT)/handoff_ports_$(1)_%.txt $(REPORT)/handoff_project_$(1)_%.txt scripts/handoff_timer.py \
    $(HANDOFF)/$(DESIGN)_$(1)_%.sdc $(SIGNOFF_OUT)/timing/$(1)/%/effective.sdc $(SIGNOFF_OUT)/timing/$(1)/%/sta.tsv
	python3 scripts/handoff_timer.py compare --mode $(1) --corner $$* --handoff $$< --reference $(REPORT)/handoff_project_$(1)_$$*.txt \
	  --signoff-tsv $(SIGNOFF_OUT)/timing/$(1)/$$*/sta.tsv --tolerance $(HANDOFF_TOLERANCE) --out $$@.new \
	  --pins $$* $(HANDOFF)/$(DESIGN)_$(1)_$$*.sdc $(SIGNOFF_OUT)/timing/$(1)/$$*/effective.sdc \
	  || { mv $$@.new $$@.failed; exit 1; }
	@mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call timer_rules,$(mode))))
timer_reports := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CORNERS),$(REPORT)/handoff_timing_$(mode)_$(corner).txt))

# The latency file comes from clock-latency, which is named here so that a
# checkout without it stops at once. The manifest is written before the
# checks, so that a failed check leaves a complete folder to look into.
$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(foreach corner,$(VIEW_CORNERS),$(HANDOFF_LIB_DIR)/$(corner).list) \
    scripts/manifest.py
	python3 scripts/manifest.py $(HANDOFF) --out $@ \
	  --entry $(DESIGN).odb "make finish" --entry $(DESIGN).def "make finish" --entry $(DESIGN).gds "make gds" \
	  $(foreach file,$(HANDOFF_VIEWS),--entry $(file) "make views") \
	  $(foreach file,$(HANDOFF_SDCS),--entry $(file) "make handoff-sdc") \
	  --entry $(DESIGN)_pins.txt "make pin-order" --entry clock_latency.txt "make clock-latency" \
	  --entry integration.rst doc/integration.rst \
	  $(foreach file,$(HANDOFF_LIBERTY),--entry $(file) "make handoff-liberty")

handoff: clock-latency $(HANDOFF)/MANIFEST.txt $(REPORT)/handoff_lef.txt $(box_reports) \
         $(timer_reports)
	@test -s $(HANDOFF)/clock_latency.txt || { echo "handoff: clock-latency wrote no $(HANDOFF)/clock_latency.txt"; exit 1; }
	@tail -1 $(REPORT)/handoff_lef.txt
	@for report in $(timer_reports); do tail -1 $$report; done
	@for report in $(box_reports); do echo "$$(basename $$report .txt): $$(tail -1 $$report)"; done
	@cat $(HANDOFF)/MANIFEST.txt

versions:
	@$(TOOL_VERSIONS)

.PHONY: tools-present
tools-present:
	@for tool in $(MACHINE_TOOLS); do command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(MACHINE_TOOLS)"

clean:
	rm -rf $(BUILD)
include tools/verify.mk
include ci.mk
include signoff.mk
