export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TRACKED_PULSES ?= 2
SDC ?= constraints/loss_processor_func.sdc
BASE_CONFIG := signoff/loss_processor.toml
SIGNOFF_ARGS ?=
.DEFAULT_GOAL := signoff

PROJECT := $(CURDIR)

# layout variants
# The base is the released outline. A derivative of the same netlist, such as VARIANT=compact,
# takes its settings from flow/VARIANT.mk and builds in a folder of its own.
VARIANT ?= base
ifeq ($(VARIANT),base)
OUT := build
SIGNOFF_CONFIG ?= signoff/loss_processor.toml
VARIANT_MK :=
else
OUT := build/$(VARIANT)
SIGNOFF_CONFIG ?= signoff/loss_processor_$(VARIANT).toml
VARIANT_MK := flow/$(VARIANT).mk
endif
SIGNOFF_NAME := $(basename $(notdir $(SIGNOFF_CONFIG)))

WORK ?= $(PROJECT)/$(OUT)/flow
RESULTS := $(WORK)/results/ihp-sg13g2/loss_processor/$(VARIANT)
REPORTS := $(WORK)/reports/ihp-sg13g2/loss_processor/$(VARIANT)
LOGS := $(WORK)/logs/ihp-sg13g2/loss_processor/$(VARIANT)
FLOW_SDC := $(WORK)/loss_processor.sdc
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_LIBS := $(WORK)/views/$(SRAM)_slow_1p08V_125C.lib $(WORK)/views/$(SRAM)_fast_1p32V_m55C.lib
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(WORK)/views/$(SRAM)_slow_1p08V_125C.lib
FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(WORK)/views/$(SRAM)_fast_1p32V_m55C.lib
VIEWS := $(OUT)/views

VERILOG_FILES ?= $(shell python3 scripts/rtl_files.py $(PROJECT))
SDC_INPUTS := $(abspath $(SDC)) $(filter-out $(abspath $(SDC)),$(wildcard $(PROJECT)/constraints/*.sdc))

setting = $(shell sed -n 's/^export $(1) *?*= *//p' flow/config.mk)

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES) \
  VARIANT=$(VARIANT) FLOW_VARIANT=$(VARIANT) \
  TRACKED_PULSES=$(TRACKED_PULSES) SDC_FILE=$(FLOW_SDC) VERILOG_FILES="$(VERILOG_FILES)" \
  OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys)

# the settings that change no file, so a change reruns synthesis
PARAMETERS := TRACKED_PULSES=$(TRACKED_PULSES)\nSDC=$(abspath $(SDC))\nVERILOG_FILES=$(VERILOG_FILES)\n
$(WORK)/parameters: FORCE
	+@mkdir -p $(@D)
	+@printf '$(PARAMETERS)' | cmp -s - $@ || printf '$(PARAMETERS)' > $@

# The flow reads the functional constraints from their own folder, since it copies its input
# into its results. Scan enable and test mode are left free there, so that their nets are
# buffered and the shift paths are timed, which functional case analysis would hide.
FLOW_SDC_TEXT := source $(abspath $(SDC))\nunset_case_analysis [get_ports {scan_enable test_mode}]\n
$(FLOW_SDC): FORCE
	+@mkdir -p $(@D)
	+@printf '$(FLOW_SDC_TEXT)' | cmp -s - $@ || printf '$(FLOW_SDC_TEXT)' > $@

# content stamps
# A checkout gives every source a new date. Each step therefore waits on a stamp that holds the
# hashes of its inputs and is rewritten only when one of them changes. The stamps and the two
# files above are also written under make -n, to keep a dry run from listing every step.
STAMPS := $(WORK)/stamps
write_stamp = +@mkdir -p $(@D) && sha256sum $(patsubst $(PROJECT)/%,%,$(filter-out FORCE,$^)) > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/1_synth: FORCE $(VERILOG_FILES) $(wildcard design.json) $(SDC_INPUTS) flow/config.mk scripts/count_cells.tcl
	$(write_stamp)

$(STAMPS)/2_1_floorplan: FORCE flow/outline.tcl flow/floorplan.tcl flow/tracks.tcl flow/fastroute.tcl \
    scripts/scan_replace.tcl $(VARIANT_MK)
	$(write_stamp)

$(STAMPS)/2_floorplan: FORCE flow/pdn.tcl flow/pdn_check.tcl
	$(write_stamp)

$(STAMPS)/3_3_place_gp: FORCE flow/place.tcl flow/spare_cells.tcl scripts/scan_stitch.tcl
	$(write_stamp)

$(STAMPS)/place_timing: FORCE scripts/report_timing.tcl
	$(write_stamp)

$(STAMPS)/place_congestion: FORCE scripts/report_congestion.tcl flow/fastroute.tcl
	$(write_stamp)

$(STAMPS)/4_cts: FORCE flow/clock.mk flow/clock_prepare.tcl flow/clock_tree.tcl flow/clock_rules.tcl \
    flow/clock_nets.tcl flow/clock_repair.tcl
	$(write_stamp)

$(STAMPS)/5_1_grt: FORCE flow/route.mk flow/global_route.tcl flow/clock_rules.tcl flow/clock_nets.tcl
	$(write_stamp)

$(STAMPS)/5_1_trunks: FORCE flow/route_trunks.tcl flow/clock_nets.tcl
	$(write_stamp)

$(STAMPS)/5_route: FORCE flow/detail_route.tcl flow/detail_route_post.tcl
	$(write_stamp)

$(STAMPS)/6_1_fill: FORCE flow/split_nets.tcl flow/route_repair.tcl
	$(write_stamp)

$(STAMPS)/views_lef: FORCE flow/write_lef.tcl
	$(write_stamp)

$(STAMPS)/views_sdc: FORCE $(SDC_INPUTS) flow/write_sdc.tcl
	$(write_stamp)

$(STAMPS)/views_liberty: FORCE flow/write_liberty.tcl
	$(write_stamp)

$(STAMPS)/views_front_end: FORCE $(SDC_INPUTS) flow/front_end_report.tcl scripts/shown_path.tcl
	$(write_stamp)

$(STAMPS)/picture: FORCE flow/layout_picture.py flow/unit_labels.py
	$(write_stamp)

$(STAMPS)/paths: FORCE $(SDC_INPUTS) scripts/report_paths.tcl
	$(write_stamp)

$(STAMPS)/headroom: FORCE $(SDC_INPUTS) scripts/report_headroom.tcl scripts/headroom_classes.txt scripts/shown_path.tcl
	$(write_stamp)

$(STAMPS)/pad_channels: FORCE $(SDC_INPUTS) scripts/report_pad_channels.tcl scripts/pad_channel_groups.txt scripts/shown_path.tcl
	$(write_stamp)

# The memory's views give the output load limit as 6.4e-14 in a library that counts in
# picofarads, which stops the resizer. Its tables end at 0.064 pF, so that is the limit.
$(WORK)/views/%.lib: $(PLATFORM_DIR)/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@

# synthesis
$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth $(WORK)/parameters $(FLOW_SDC) $(SRAM_LIBS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(OUT)
	SYNTH_ODB=$@ SUMMARY=$(OUT)/loss_processor.synth_cells.txt TRACKED_PULSES=$(TRACKED_PULSES) \
	  $(OPENROAD) scripts/count_cells.tcl

# floorplan, macros, rows and power grid
# The floorplan replaces every flop by its scan twin, and the timer drops the exceptions that
# named the old cells, so later stages read the constraints from their source again.
$(RESULTS)/2_1_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/2_1_floorplan
	$(ORFS) do-2_1_floorplan
	cp $(FLOW_SDC) $(RESULTS)/2_1_floorplan.sdc

$(RESULTS)/2_2_floorplan_macro.odb: $(RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(RESULTS)/2_3_floorplan_tapcell.odb: $(RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell

$(RESULTS)/2_floorplan.odb: $(RESULTS)/2_3_floorplan_tapcell.odb $(STAMPS)/2_floorplan
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# global placement with scan stitching, then legalization
$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/3_3_place_gp
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(REPORTS)/3_3_scan_chains.rpt: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(OUT)/loss_processor.place_timing.txt: $(RESULTS)/3_place.odb $(STAMPS)/place_timing
	LIBERTY="$(SLOW_LIBS)" SDC_SOURCE=$(abspath $(SDC)) PLACED_ODB=$< SUMMARY=$@ $(OPENROAD) scripts/report_timing.tcl

# unit areas and the layout picture of the placed design, to judge the floorplan before the tree
$(OUT)/loss_processor.place_units.txt: $(RESULTS)/3_place.odb flow/unit_areas.py flow/unit_labels.py
	openroad -no_init -exit -python flow/unit_areas.py $< $@ > $(LOGS)/3_place_units.log 2>&1 || (tail -5 $(LOGS)/3_place_units.log; false)

$(OUT)/loss_processor_place.png: $(RESULTS)/3_place.odb $(STAMPS)/picture
	openroad -no_init -exit -python flow/layout_picture.py $< $@ 800 > $(LOGS)/3_place_picture.log 2>&1 \
	  || (tail -5 $(LOGS)/3_place_picture.log; false)

# global route of the placed design without a clock tree, to read its congestion
$(OUT)/loss_processor.place_congestion.txt: $(RESULTS)/3_place.odb $(STAMPS)/place_congestion
	PROJECT_FLOW_DIR=$(PROJECT)/flow PLACED_ODB=$< CONGESTION_REPORT=$(REPORTS)/3_place_congestion.rpt \
	  MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	  $(OPENROAD) scripts/report_congestion.tcl > $(LOGS)/3_place_congestion.log 2>&1
	sed -n '/Final congestion report/,/Total wirelength/p' $(LOGS)/3_place_congestion.log > $@
	cat $@

# clock tree, its branches and timing repair
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/4_cts
	$(ORFS) do-4_1_cts do-4_cts

# the tree against the front end: latency by group with the DAC and ADC slack, setup at the
# slow corner and shift hold at the fast corner, each corner in a session of its own
TREE_REPORT := $(REPORTS)/4_cts_tree.rpt
$(STAMPS)/tree_report: FORCE $(SDC_INPUTS) flow/tree_report.tcl
	$(write_stamp)

$(TREE_REPORT): $(RESULTS)/4_cts.odb $(STAMPS)/tree_report
	rm -f $@.part
	MODE=func CHECK=setup CORNER=slow LIBERTY="$(SLOW_LIBS)" TREE_ODB=$< OUTPUT=$@.part \
	  SDC_SOURCE=$(PROJECT)/constraints/loss_processor_func.sdc \
	  $(OPENROAD) flow/tree_report.tcl > $(LOGS)/4_cts_tree_slow.log 2>&1 || (tail -5 $(LOGS)/4_cts_tree_slow.log; false)
	MODE=shift CHECK=hold CORNER=fast LIBERTY="$(FAST_LIBS)" TREE_ODB=$< OUTPUT=$@.part \
	  SDC_SOURCE=$(PROJECT)/constraints/loss_processor_shift.sdc \
	  $(OPENROAD) flow/tree_report.tcl > $(LOGS)/4_cts_tree_fast.log 2>&1 || (tail -5 $(LOGS)/4_cts_tree_fast.log; false)
	mv $@.part $@
	cat $@

# global route with its repairs, then detailed route and fill
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/5_1_grt
	$(ORFS) do-5_1_grt

# the trunk nets alone on Metal4 and Metal5, then every other net around them
$(RESULTS)/5_1_trunks.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/5_1_trunks
	PROJECT_FLOW_DIR=$(PROJECT)/flow GRT_ODB=$< TRUNK_ODB=$@ TRUNK_DRC=$(REPORTS)/5_1_trunks_drc.rpt \
	  $(OPENROAD) flow/route_trunks.tcl > $(LOGS)/5_1_trunks.log 2>&1 || (tail -5 $(LOGS)/5_1_trunks.log; false)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_trunks.odb $(STAMPS)/5_route
	TRUNK_ODB=$(RESULTS)/5_1_trunks.odb $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, netlist, parasitics and layout
# The fill step, a copy of the routed database in this flow, writes again the wire of each net
# that the extraction reads in parts (flow/split_nets.tcl, flow/route_repair.tcl), and the final
# database must have none.
RCX_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb $(STAMPS)/6_1_fill
	ODB=$< OUTPUT=$(RESULTS)/5_route_split_nets.txt RCX_RULES=$(RCX_RULES) \
	  $(OPENROAD) flow/split_nets.tcl > $(LOGS)/6_1_split_nets.log 2>&1 || (tail -5 $(LOGS)/6_1_split_nets.log; false)
	SPLIT_NETS=$(RESULTS)/5_route_split_nets.txt POST_DENSITY_FILL_TCL=$(PROJECT)/flow/route_repair.tcl \
	  $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	ODB=$@ OUTPUT=$(REPORTS)/6_final_split_nets.txt RCX_RULES=$(RCX_RULES) FAIL_ON_SPLIT=1 \
	  $(OPENROAD) flow/split_nets.tcl > $(LOGS)/6_final_split_nets.log 2>&1 || (tail -5 $(LOGS)/6_final_split_nets.log; false)

$(RESULTS)/6_final.v $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

FINAL := $(RESULTS)

# decap cells, fill and free row area by region of the floorplan on the final database
$(OUT)/decaps.txt: $(FINAL)/6_final.odb scripts/report_decaps.py flow/unit_labels.py
	mkdir -p $(@D)
	openroad -no_init -exit -python scripts/report_decaps.py $< $@.part > $(LOGS)/6_decaps.log 2>&1 \
	  || (tail -5 $(LOGS)/6_decaps.log; rm -f $@.part; false)
	mv $@.part $@

# hand-off views
$(VIEWS)/loss_processor.gds: $(FINAL)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/loss_processor.v: $(FINAL)/6_final.v
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/loss_processor.spef: $(FINAL)/6_final.spef
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/loss_processor.lef: $(FINAL)/6_final.odb $(STAMPS)/views_lef
	mkdir -p $(@D)
	FINAL_ODB=$< OUTPUT=$@ $(OPENROAD) flow/write_lef.tcl > $(LOGS)/views_lef.log 2>&1

# Each corner's constraints are written in a session with only that corner's libraries, so the
# grade's derates are the corner's own. The slow corner's set is the one handed over.
corner_libs = $(if $(filter fast,$(1)),$(FAST_LIBS),$(SLOW_LIBS))
$(WORK)/views/loss_processor_%.sdc: $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(STAMPS)/views_sdc
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) LIBERTY="$(call corner_libs,$(word 2,$(subst _, ,$*)))" FINAL_ODB=$< \
	  FINAL_SPEF=$(FINAL)/6_final.spef OUTPUT=$@ $(OPENROAD) flow/write_sdc.tcl > $(LOGS)/views_sdc_$*.log 2>&1

.PRECIOUS: $(WORK)/views/loss_processor_%.sdc
$(VIEWS)/loss_processor_%.sdc: $(WORK)/views/loss_processor_%_slow.sdc
	mkdir -p $(@D)
	cp $< $@

# The timing models are timed with the ports' driving cells and loads of the constraints, as
# the block is signed off.
$(VIEWS)/loss_processor_%.lib: $(WORK)/views/loss_processor_func_%.sdc $(STAMPS)/views_liberty
	mkdir -p $(@D)
	CORNER=$* LIBERTY="$(call corner_libs,$*)" FINAL_ODB=$(FINAL)/6_final.odb FINAL_SPEF=$(FINAL)/6_final.spef \
	  SDC=$< OUTPUT=$@ $(OPENROAD) flow/write_liberty.tcl > $(LOGS)/views_liberty_$*.log 2>&1

$(VIEWS)/loss_processor_front_end.rpt: $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(STAMPS)/views_front_end
	mkdir -p $(@D)
	rm -f $@.part
	for corner in slow fast; do \
	  CORNER=$$corner LIBERTY="$$( [ $$corner = fast ] && echo '$(FAST_LIBS)' || echo '$(SLOW_LIBS)' )" \
	    FINAL_ODB=$< FINAL_SPEF=$(FINAL)/6_final.spef SDC_SOURCE=$(abspath $(SDC)) OUTPUT=$@.part \
	    $(OPENROAD) flow/front_end_report.tcl > $(LOGS)/views_front_end_$$corner.log 2>&1 || exit 1; \
	done
	mv $@.part $@

# twenty worst setup paths at the slow corner and hold paths at the fast corner, each mode
PATH_REPORTS := $(foreach mode,func shift,$(OUT)/paths/$(mode)_setup_slow.rpt $(OUT)/paths/$(mode)_hold_fast.rpt)
$(OUT)/paths/%.rpt: $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(STAMPS)/paths
	mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CHECK=$(word 2,$(subst _, ,$*)) CORNER=$(word 3,$(subst _, ,$*)) \
	  LIBERTY="$(call corner_libs,$(word 3,$(subst _, ,$*)))" FINAL_ODB=$< FINAL_SPEF=$(FINAL)/6_final.spef \
	  SDC_SOURCE=$(PROJECT)/constraints/loss_processor_$(word 1,$(subst _, ,$*)).sdc \
	  $(OPENROAD) scripts/report_paths.tcl > $@.part 2>&1
	mv $@.part $@

# worst setup slack and shortest period of each path class at the slow corner and its hold slack at the
# fast corner, then the pad channels' cells and the input drivers, each corner in a session of its own
corner_liberty = LIBERTY="$$( [ $$corner = fast ] && echo '$(FAST_LIBS)' || echo '$(SLOW_LIBS)' )"
$(OUT)/headroom.txt: $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(SRAM_LIBS) $(STAMPS)/headroom
	mkdir -p $(@D) $(LOGS)
	rm -f $@.part
	for corner in slow fast; do \
	  CORNER=$$corner $(corner_liberty) CLASSES=scripts/headroom_classes.txt FINAL_ODB=$< \
	    FINAL_SPEF=$(FINAL)/6_final.spef SDC_SOURCE=$(PROJECT)/constraints/loss_processor_func.sdc OUTPUT=$@.part \
	    $(OPENROAD) scripts/report_headroom.tcl > $(LOGS)/headroom_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/headroom_$$corner.log; exit 1; }; \
	done
	mv $@.part $@

$(OUT)/pad_channels.txt: $(FINAL)/6_final.odb $(FINAL)/6_final.spef $(SRAM_LIBS) $(STAMPS)/pad_channels
	mkdir -p $(@D) $(LOGS)
	rm -f $@.part
	for corner in slow fast; do \
	  CORNER=$$corner $(corner_liberty) GROUPS=scripts/pad_channel_groups.txt FINAL_ODB=$< \
	    FINAL_SPEF=$(FINAL)/6_final.spef SDC_SOURCE=$(PROJECT)/constraints/loss_processor_func.sdc OUTPUT=$@.part \
	    $(OPENROAD) scripts/report_pad_channels.tcl > $(LOGS)/pad_channels_$$corner.log 2>&1 \
	    || { tail -5 $(LOGS)/pad_channels_$$corner.log; exit 1; }; \
	done
	mv $@.part $@

VIEW_FILES := $(addprefix $(VIEWS)/loss_processor,.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc _front_end.rpt)

# Without -exit, openroad stays at its Python prompt after the script.
$(OUT)/loss_processor.png: $(FINAL)/6_final.odb $(STAMPS)/picture
	openroad -no_init -exit -python flow/layout_picture.py $< $@ 800

# scan chains and enable trees counted on the final database
FINAL_REPORTS := $(WORK)/reports/ihp-sg13g2/loss_processor/$(notdir $(FINAL))
FINAL_LOGS := $(WORK)/logs/ihp-sg13g2/loss_processor/$(notdir $(FINAL))
FINAL_SCAN_REPORT := $(FINAL_REPORTS)/scan_chains_final.rpt

$(STAMPS)/scan_chains_final: FORCE scripts/scan_chain_report.tcl
	$(write_stamp)

$(FINAL_SCAN_REPORT): $(FINAL)/6_final.odb $(STAMPS)/scan_chains_final
	mkdir -p $(@D) $(FINAL_LOGS)
	ODB=$< CHAINS=$(call setting,SCAN_CHAINS) OUT=$@ openroad -no_init -threads 1 -exit scripts/scan_chain_report.tcl \
	  > $(FINAL_LOGS)/scan_chains_final.log 2>&1 || (tail -5 $(FINAL_LOGS)/scan_chains_final.log; false)

# project checks of the final layout
# Each check runs on its own and the list fails as a whole, so one failure does not hide another.
CHECK_SCRIPTS := scripts/check_clock_tree.tcl scripts/check_clock_slew.tcl scripts/check_trunk_rule.tcl \
  scripts/check_spares.tcl scripts/scan_flush.sh scripts/four_state_reset.sh four_state_netlist \
  scripts/check_tm2_spacing.py scripts/check_power.py tests/threshold_check.sh \
  tests/tied_clock_bad_input.sh tests/spare_check_bad_input.sh em
CHECK_ENV := FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) CHECK_ODB=$(FINAL)/6_final.odb \
  CHECK_GDS=$(FINAL)/6_final.gds SPEF=$(FINAL)/6_final.spef NETLIST=$(FINAL)/6_final.v \
  SCAN_REPORT=$(FINAL_SCAN_REPORT) POWER_BREAKDOWN=$(PROJECT)/$(OUT)/power/breakdown.txt \
  RESULTS=$(RESULTS) REPORTS=$(REPORTS) WORK=$(WORK) SCAN_FLUSH_WORK=$(PROJECT)/$(OUT)/scan_flush \
  THRESHOLD_WORK=$(PROJECT)/$(OUT)/threshold_check FOUR_STATE_WORK=$(PROJECT)/$(OUT)/four_state_reset
# four_state_reset.sh runs on the RTL, and again on the final netlist as four_state_netlist, and em
# is the electromigration target
run_check = case $(1) in \
  four_state_netlist) FOUR_STATE_WORK=$(PROJECT)/$(OUT)/four_state_netlist sh scripts/four_state_reset.sh $$NETLIST ;; \
  em) $(MAKE) --no-print-directory em ;; \
  *.tcl) openroad -no_init -threads $(NUM_CORES) -exit $(1) ;; \
  *.sh) sh $(1) ;; \
  *.py) python3 $(1) ;; \
  *) echo "no way to run $(1)"; false ;; esac

.DELETE_ON_ERROR:

.PHONY: synth floorplan global_place place cts global_route route final views picture checks signoff report congestion em decaps \
  check_setup check_floorplan check_floorplan_case check_views ci clean paths headroom pad_channels power_sources four_state_netlist power_breakdown spare_islands trial_change \
  trial_change_signoff FORCE
synth: $(RESULTS)/1_synth.odb

floorplan: $(RESULTS)/2_floorplan.odb

global_place: $(RESULTS)/3_3_place_gp.odb

place: $(RESULTS)/3_place.odb $(OUT)/loss_processor.place_timing.txt $(OUT)/loss_processor.place_units.txt \
    $(OUT)/loss_processor_place.png
	$(MAKE) check_floorplan CHECK_ODB=$(RESULTS)/3_place.odb

cts: $(RESULTS)/4_cts.odb $(TREE_REPORT)

global_route: $(RESULTS)/5_1_grt.odb

route: $(RESULTS)/5_route.odb

final: $(FINAL)/6_final.gds $(FINAL)/6_final.v $(FINAL)/6_final.spef

views: $(VIEW_FILES)

picture: $(OUT)/loss_processor.png

decaps: $(OUT)/decaps.txt
	cat $<

checks: $(FINAL)/6_final.gds $(FINAL)/6_final.spef $(FINAL)/6_final.v $(FINAL_SCAN_REPORT)
	@mkdir -p $(OUT)/checks
	@failed=""; \
	for check in $(CHECK_SCRIPTS); do \
	  echo "check $$check"; \
	  if ! ( export $(CHECK_ENV); $(call run_check,$$check) ) > $(OUT)/checks/$$(basename $$check).log 2>&1; then \
	    failed="$$failed $$check"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(OUT)/checks)"; exit 1; fi

# every level from the sources to GDS and the hand-off views, then the sign-off command and
# the project's own checks
signoff: final views picture paths $(TREE_REPORT) $(OUT)/decaps.txt
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_ARGS) || failed=" signoff"; \
	$(MAKE) --no-print-directory power_breakdown || failed="$$failed power_breakdown"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory check_views || failed="$$failed check_views"; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

# the hand-off views against the routed block, each model against the block flat in one wrapper,
# then each view check against its bad inputs
check_views: $(VIEWS)/loss_processor.lef $(VIEWS)/loss_processor_slow.lib $(VIEWS)/loss_processor_fast.lib \
    $(VIEWS)/loss_processor_front_end.rpt $(WORK)/views/loss_processor_func_slow.sdc \
    $(WORK)/views/loss_processor_func_fast.sdc $(FINAL)/6_final.odb $(FINAL)/6_final.v $(FINAL)/6_final.spef
	@mkdir -p $(OUT)/checks
	@failed=""; \
	FINAL_ODB=$(FINAL)/6_final.odb LEF=$(VIEWS)/loss_processor.lef $(OPENROAD) scripts/check_lef.tcl \
	  > $(OUT)/checks/check_lef.log 2>&1 || failed="$$failed check_lef"; \
	for corner in slow fast; do \
	  libs="$$( [ $$corner = fast ] && echo '$(FAST_LIBS)' || echo '$(SLOW_LIBS)' )"; \
	  CORNER=$$corner LIBERTY="$$libs" FINAL_ODB=$(FINAL)/6_final.odb FINAL_SPEF=$(FINAL)/6_final.spef \
	    MODEL=$(VIEWS)/loss_processor_$$corner.lib $(OPENROAD) scripts/check_liberty.tcl \
	    > $(OUT)/checks/check_liberty_$$corner.log 2>&1 || failed="$$failed check_liberty_$$corner"; \
	  CORNER=$$corner LIBERTY="$$libs" NETLIST=$(FINAL)/6_final.v FINAL_SPEF=$(FINAL)/6_final.spef \
	    SDC=$(WORK)/views/loss_processor_func_$$corner.sdc MODEL=$(VIEWS)/loss_processor_$$corner.lib \
	    NUM_CORES=$(NUM_CORES) sta -no_init -no_splash -exit -threads $(NUM_CORES) scripts/compare_model.tcl \
	    > $(OUT)/checks/compare_model_$$corner.log 2>&1 || failed="$$failed compare_model_$$corner"; \
	done; \
	python3 scripts/check_front_end_report.py $(VIEWS)/loss_processor_front_end.rpt \
	  > $(OUT)/checks/check_front_end_report.log 2>&1 || failed="$$failed check_front_end_report"; \
	RESULTS=$(FINAL) VIEWS=$(VIEWS) FLOW_VIEWS=$(WORK)/views LIBERTY="$(SLOW_LIBS)" FAST_LIBERTY="$(FAST_LIBS)" \
	  NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) \
	  sh tests/view_checks_bad_input.sh > $(OUT)/checks/view_checks_bad_input.log 2>&1 \
	  || failed="$$failed view_checks_bad_input"; \
	grep -h '^FAIL' $(OUT)/checks/check_lef.log $(OUT)/checks/check_liberty_slow.log $(OUT)/checks/check_liberty_fast.log \
	  $(OUT)/checks/compare_model_slow.log $(OUT)/checks/compare_model_fast.log \
	  $(OUT)/checks/check_front_end_report.log $(OUT)/checks/view_checks_bad_input.log; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(OUT)/checks)"; exit 1; fi

# four-state reset on the final netlist alone, as make checks runs it
four_state_netlist: $(FINAL)/6_final.v
	FOUR_STATE_WORK=$(PROJECT)/$(OUT)/four_state_netlist sh scripts/four_state_reset.sh $<

# power by group of a sign-off run's final layout on the workload, with the SRAM clock pins also
# weighted by the enable states that the workload holds, then the breakdown against its bad inputs
POWER_RUN ?= build/signoff/$(SIGNOFF_NAME)
power_breakdown: $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl $(POWER_RUN)/layout/final.odb \
    $(POWER_RUN)/power/macro0.lib $(POWER_RUN)/bench/models.sv
	@mkdir -p $(OUT)/power
	ENABLE_DUTY_PROBES=scripts/memory_state_probe.sv ENABLE_DUTY_WORK=$(PROJECT)/$(OUT)/power/states \
	  sh scripts/enable_duty.sh $(POWER_RUN) > $(OUT)/power/memory_states.txt
	RUN=$(POWER_RUN) OUT=$(OUT)/power/groups.tsv FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 1 -exit scripts/power_groups.tcl
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --table $(OUT)/power/groups.tsv \
	  --states $(OUT)/power/memory_states.txt --out $(OUT)/power/breakdown.txt
	RUN=$(POWER_RUN) STATES=$(OUT)/power/memory_states.txt FLOW_HOME=$(FLOW_HOME) sh tests/power_breakdown_bad_input.sh

# electromigration at end of life, on a sign-off run's layout and drop run
# The sustained window of the workload gives the current factor of the supply grid and the
# nets' activity. The grid is judged on the drop run's currents, and every clock and signal net
# on its average current each way. Each part then meets its bad inputs on the same layout.
EM := $(OUT)/em
EM_SPEFS := $(POWER_RUN)/parasitics/slow_1p08V_125C.spef $(POWER_RUN)/parasitics/fast_1p32V_m40C.spef

$(STAMPS)/em_window: FORCE scripts/em_window.sh scripts/em_window.py scripts/em_window.tcl scripts/em_window_count.cpp
	$(write_stamp)

$(EM)/scale.txt: $(FINAL)/6_final.odb $(FINAL)/6_final.v $(FINAL)/6_final.spef $(POWER_RUN)/power/instances.tsv \
    $(STAMPS)/em_window
	ODB=$(FINAL)/6_final.odb NETLIST=$(FINAL)/6_final.v SPEF=$(FINAL)/6_final.spef POWER_RUN=$(abspath $(POWER_RUN)) \
	  EM_OUT=$(PROJECT)/$(EM) NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) sh scripts/em_window.sh

$(EM)/activity_sustained.tsv: $(EM)/scale.txt

$(EM)/grid_shapes.tsv: $(POWER_RUN)/layout/final.odb scripts/em_grid_shapes.tcl
	@mkdir -p $(@D)
	ODB=$< SHAPES=$@ openroad -no_init -no_splash -threads 1 -exit scripts/em_grid_shapes.tcl > $(EM)/grid_shapes.log 2>&1 \
	  || (tail -5 $(EM)/grid_shapes.log; false)

$(EM)/nets.dump: $(FINAL)/6_final.odb $(FINAL)/6_final.sdc $(EM_SPEFS) scripts/em_nets_dump.tcl
	@mkdir -p $(@D)
	ODB=$(FINAL)/6_final.odb SDC=$(FINAL)/6_final.sdc SLOW_SPEF=$(word 1,$(EM_SPEFS)) FAST_SPEF=$(word 2,$(EM_SPEFS)) \
	  SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" OUT=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/em_nets_dump.tcl > $(EM)/nets_dump.log 2>&1 \
	  || (tail -5 $(EM)/nets_dump.log; false)

em: $(EM)/scale.txt $(EM)/activity_sustained.tsv $(EM)/grid_shapes.tsv $(EM)/nets.dump \
    $(POWER_RUN)/ir/VDD.current.csv $(POWER_RUN)/ir/VSS.current.csv
	@failed=""; \
	python3 scripts/em_grid.py --run $(POWER_RUN) --shapes $(EM)/grid_shapes.tsv --scale $(EM)/scale.txt \
	  --out $(EM)/grid.txt > $(EM)/grid.log 2>&1 || failed=" em_grid"; \
	grep -h '^FAIL em_grid\|^PASS' $(EM)/grid.log; \
	python3 scripts/em_nets.py --dump $(EM)/nets.dump --activity $(EM)/activity_sustained.tsv \
	  --scale $(EM)/scale.txt --out $(EM)/nets.txt > $(EM)/nets.log 2>&1 || failed="$$failed em_nets"; \
	grep -h '^FAIL em_nets\|^PASS' $(EM)/nets.log; \
	EM_WINDOW_WORK=$(PROJECT)/$(EM)/window POWER_RUN=$(abspath $(POWER_RUN)) NETLIST=$(FINAL)/6_final.v \
	  sh tests/em_window_bad_input.sh > $(EM)/window_bad_input.log 2>&1 || failed="$$failed em_window_bad_input"; \
	RUN=$(POWER_RUN) ODB=$(POWER_RUN)/layout/final.odb SCALE=$(EM)/scale.txt FLOW_HOME=$(FLOW_HOME) \
	  sh tests/em_grid_bad_input.sh > $(EM)/grid_bad_input.log 2>&1 || failed="$$failed em_grid_bad_input"; \
	DUMP=$(EM)/nets.dump ACTIVITY=$(EM)/activity_sustained.tsv \
	  sh tests/em_nets_bad_input.sh > $(EM)/nets_bad_input.log 2>&1 || failed="$$failed em_nets_bad_input"; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in $(EM))"; exit 1; fi

# spare islands against the logic, and the clock tree that reaches only spares, on a sign-off run's layout
spare_islands: $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/layout/final.odb
	@mkdir -p build/spares
	RUN=$(POWER_RUN) OUT=build/spares openroad -no_init -no_splash -threads 1 -exit scripts/spare_islands.tcl
	RUN=$(POWER_RUN) OUT=build/spares openroad -no_init -no_splash -threads 1 -exit scripts/spare_tree_cost.tcl
	RUN=$(POWER_RUN) sh tests/spare_islands_bad_input.sh

# plans for the next base, each from the base's floorplan to the clock tree in build/trials, at two threads,
# with the power estimated on the workload of the last sign-off run
POWER_ACTIVITY := build/signoff/loss_processor/activity/activity.tcl
trial-%: $(RESULTS)/2_floorplan.odb $(POWER_ACTIVITY)
	BASE_RESULTS=$(RESULTS) ACTIVITY=$(PROJECT)/$(POWER_ACTIVITY) sh scripts/run_trial.sh $*

# activity what-ifs on the base's tree-stage database, with no netlist change
whatif-%: $(RESULTS)/4_cts.odb $(POWER_ACTIVITY)
	@mkdir -p build/trials
	ODB=$< ACTIVITY=$(POWER_ACTIVITY) OVERRIDE=trials/$*/override.tcl OUT=build/trials/$* \
	  openroad -no_init -no_splash -threads 1 -exit scripts/power_estimate.tcl > build/trials/$*.log 2>&1 \
	  || (tail -5 build/trials/$*.log; false)
	cat build/trials/$*/summary.txt

# trial change on the routed base: a spare flip-flop of two islands clocked in metal, in a
# variant of its own and not a release
# The change reads the base's final database and its trunk route, routes the rewired nets
# incrementally with the trunks held, and writes a fill stage of its own variant, from which the
# flow makes the final database, netlist, parasitics and GDS. Its router runs on a fixed thread
# count, so that its wiring repeats from run to run.
SPARE_CLOCK_RESULTS := $(WORK)/results/ihp-sg13g2/loss_processor/spare_clock
SPARE_CLOCK_REPORTS := $(WORK)/reports/ihp-sg13g2/loss_processor/spare_clock
SPARE_CLOCK_LOGS := $(WORK)/logs/ihp-sg13g2/loss_processor/spare_clock
SPARE_CLOCK_THREADS := 4

$(STAMPS)/spare_clock: FORCE trials/spare_clock/spare_clock.tcl trials/spare_clock/select.tcl flow/detail_route.tcl \
    flow/detail_route_post.tcl flow/wire_patches.tcl flow/clock_nets.tcl
	$(write_stamp)

$(SPARE_CLOCK_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb $(RESULTS)/5_1_trunks.odb $(RESULTS)/5_route.sdc \
    $(STAMPS)/spare_clock
	mkdir -p $(SPARE_CLOCK_RESULTS) $(SPARE_CLOCK_REPORTS) $(SPARE_CLOCK_LOGS) $(WORK)/spare_clock_trunk
	cp $(RESULTS)/5_1_trunks.odb $(WORK)/spare_clock_trunk/5_1_trunks.odb
	PROJECT_FLOW_DIR=$(PROJECT)/flow BASE_ODB=$< TRUNK_ODB=$(WORK)/spare_clock_trunk/5_1_trunks.odb \
	  CHANGE_RESULTS=$(SPARE_CLOCK_RESULTS) CHANGE_REPORTS=$(SPARE_CLOCK_REPORTS) \
	  MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	  openroad -no_init -threads $(SPARE_CLOCK_THREADS) -exit trials/spare_clock/spare_clock.tcl \
	  > $(SPARE_CLOCK_LOGS)/6_1_spare_clock.log 2>&1 || (tail -5 $(SPARE_CLOCK_LOGS)/6_1_spare_clock.log; false)
	cp $(RESULTS)/5_route.sdc $(SPARE_CLOCK_RESULTS)/5_route.sdc
	cp $(RESULTS)/5_route.sdc $(SPARE_CLOCK_RESULTS)/6_1_fill.sdc

$(SPARE_CLOCK_RESULTS)/spares_used.txt: $(SPARE_CLOCK_RESULTS)/6_1_fill.odb

$(SPARE_CLOCK_RESULTS)/6_final.odb: $(SPARE_CLOCK_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=spare_clock do-6_final.sdc do-6_report

$(SPARE_CLOCK_RESULTS)/6_final.v $(SPARE_CLOCK_RESULTS)/6_final.spef: $(SPARE_CLOCK_RESULTS)/6_final.odb

$(SPARE_CLOCK_RESULTS)/6_final.gds: $(SPARE_CLOCK_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=spare_clock do-gds

# trunk wiring of the base and of the change, net by net
$(REPORTS)/trunk_wiring.txt: $(RESULTS)/6_final.odb trials/spare_clock/trunk_wiring.tcl flow/clock_nets.tcl
	CHECK_ODB=$< OUT=$@.part openroad -no_init -threads 1 -exit trials/spare_clock/trunk_wiring.tcl \
	  > $(LOGS)/trunk_wiring.log 2>&1 || (tail -5 $(LOGS)/trunk_wiring.log; false)
	mv $@.part $@

# the trunk rule, the trunks against the base, the tree and the clock slew of the change
SPARE_CLOCK_CHECKS := scripts/check_trunk_rule.tcl scripts/check_clock_tree.tcl scripts/check_clock_slew.tcl
trial_change: $(SPARE_CLOCK_RESULTS)/6_final.gds $(SPARE_CLOCK_RESULTS)/6_final.spef \
    $(SPARE_CLOCK_RESULTS)/spares_used.txt $(REPORTS)/trunk_wiring.txt
	@mkdir -p build/trial_change
	@failed=""; \
	cat $(SPARE_CLOCK_REPORTS)/spare_clock.rpt; \
	echo "check trunk comparison"; \
	CHECK_ODB=$(SPARE_CLOCK_RESULTS)/6_final.odb OUT=$(SPARE_CLOCK_REPORTS)/trunk_wiring.txt \
	  BASE_WIRING=$(REPORTS)/trunk_wiring.txt openroad -no_init -threads 1 -exit trials/spare_clock/trunk_wiring.tcl \
	  > build/trial_change/trunk_comparison.log 2>&1 || failed="$$failed trunk_comparison"; \
	for check in $(SPARE_CLOCK_CHECKS); do \
	  echo "check $$check"; \
	  FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(SPARE_CLOCK_THREADS) CHECK_ODB=$(SPARE_CLOCK_RESULTS)/6_final.odb \
	    openroad -no_init -threads $(SPARE_CLOCK_THREADS) -exit $$check \
	    > build/trial_change/$$(basename $$check).log 2>&1 || failed="$$failed $$check"; \
	done; \
	grep -h -E '^(PASS|FAIL)' build/trial_change/*.log; \
	if [ -n "$$failed" ]; then echo "failed:$$failed (logs in build/trial_change)"; exit 1; fi

# the change's own sign-off, with the flip-flops that it used as the clock tree's exceptions
SPARE_CLOCK_CONFIG := signoff/loss_processor_spare_clock.toml
trial_change_signoff: $(SPARE_CLOCK_RESULTS)/6_final.gds $(SPARE_CLOCK_RESULTS)/6_final.spef \
    $(SPARE_CLOCK_RESULTS)/spares_used.txt
	test "$$(grep -c '_flop[0-9]*$$' $(SPARE_CLOCK_RESULTS)/spares_used.txt)" = 2
	signoff run $(SPARE_CLOCK_CONFIG) -j $(SPARE_CLOCK_THREADS) $(SIGNOFF_ARGS) \
	  -D first_flop=$$(grep '_flop[0-9]*$$' $(SPARE_CLOCK_RESULTS)/spares_used.txt | sed -n 1p) \
	  -D second_flop=$$(grep '_flop[0-9]*$$' $(SPARE_CLOCK_RESULTS)/spares_used.txt | sed -n 2p)

# feed points of the power grid where the chip's straps, 300 um apart, cross the block's own
POWER_SOURCES := signoff/power_sources$(if $(VARIANT_MK),_$(VARIANT)).toml
power_sources: $(RESULTS)/2_floorplan.odb
	GRID_ODB=$< STRAP_PITCH_UM=300 SOURCES_TOML=$(POWER_SOURCES) openroad -no_init -threads 1 -exit scripts/power_sources.tcl

report: $(OUT)/loss_processor.place_timing.txt

paths: $(PATH_REPORTS)

headroom: $(OUT)/headroom.txt
	cat $<

pad_channels: $(OUT)/pad_channels.txt
	cat $<

congestion: $(OUT)/loss_processor.place_congestion.txt

# functional constraints against the placed netlist, read from the source so that unmatched names show
check_setup: $(RESULTS)/3_3_place_gp.odb
	LIBERTY="$(SLOW_LIBS)" SDC_SOURCE=$(abspath $(SDC)) PLACED_ODB=$< $(OPENROAD) scripts/check_setup.tcl 2>&1 \
	  | tee $(REPORTS)/check_setup.log
	! grep -E '^(\[WARNING|\[ERROR|Warning|Error)' $(REPORTS)/check_setup.log

CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb
check_floorplan: $(CHECK_ODB)
	VARIANT=$(VARIANT) PLACED_ODB=$< $(OPENROAD) scripts/check_floorplan.tcl

# a die over its area, a flipped macro, a pin on the wrong edge and a broken chain must fail the check
check_floorplan_case: $(RESULTS)/3_3_place_gp.odb
	! VARIANT=$(VARIANT) PLACED_ODB=$< CASE=tests/cases/floorplan_broken.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(REPORTS)/check_floorplan_case.log 2>&1
	grep '^FAIL outline' $(REPORTS)/check_floorplan_case.log
	grep '^FAIL macro_orientation' $(REPORTS)/check_floorplan_case.log
	grep '^FAIL pins' $(REPORTS)/check_floorplan_case.log
	grep '^FAIL scan_chains' $(REPORTS)/check_floorplan_case.log

ci:
	sh scripts/check_frozen_rtl.sh
	sh tests/frozen_rtl_bad_input.sh
	sh tests/grade_bad_input.sh
	sh tests/em_window_bad_input.sh
	sh tests/em_grid_bad_input.sh
	sh tests/em_nets_bad_input.sh
	sh tests/timer_reports_bad_input.sh --no-layout
	mkdir -p $(WORK)
	tclsh scripts/make_grade.tcl -output $(WORK)/grade.sdc
	cmp $(WORK)/grade.sdc constraints/grade.sdc
	signoff run $(BASE_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out build/signoff/ci_function
	sh tests/clock_gate_check.sh
	sh tests/threshold_write_check.sh
	sh tests/queue_overflow_check.sh
	sh tests/drain_rate_check.sh
	$(MAKE) global_place check_setup
	signoff run $(BASE_CONFIG) --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)
	$(MAKE) check_floorplan check_floorplan_case
	CHAIN_ODB=$(RESULTS)/3_3_place_gp.odb sh tests/scan_chain_report_bad_input.sh
	sh tests/decap_report_bad_input.sh
	sh tests/readme_check_bad_input.sh
	python3 scripts/check_readme.py README.md

clean:
	rm -rf $(WORK) $(VIEWS) build/checks build/loss_processor.*.txt $(OUT)/loss_processor.png
