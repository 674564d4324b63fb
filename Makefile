# Sabahel-REL build

.DEFAULT_GOAL := all

# DESIGN=rel_top runs the top level's stages (flow/top/top.mk) under the same target names
DESIGN ?= rel_slice
export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp

PYTHON ?= python3
# KLayout's Python module
PYTHON_EXE ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit
SIGNOFF ?= signoff
PLATFORM := $(FLOW_HOME)/platforms/asap7

# Spare cell groups (flow/spares.tcl) go in only with SPARES=1; without them the tree stage reads
# the placed database, as in release 1.2
SPARES ?= 0
export SPARES
spare_input = $(if $(filter 1,$(SPARES)),$(1)/5_3_spares.odb,$(1)/5_2_detail_place.odb)

# Partition flow
PARTITION := rel_slice
BUILD := build/$(PARTITION)
LOGS := $(BUILD)/logs
VIEW_BUILD := $(BUILD)/views
SETTINGS := flow/settings/$(PARTITION).tcl
export SETTINGS

# RTL from the design file; the macros' simulation models stay out of synthesis
design_key = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/$(1).json")).get("$(2)") or [] if not f.startswith("rtl/macros/")))' 2>/dev/null)
RTL_FILES = $(call design_key,$(PARTITION),files)
RTL_INCLUDES = $(call design_key,$(PARTITION),inc)

MODES := func shift capture bist
# Mode and flow constraints; the views have their own
PARTITION_SDC = $(filter-out %_view.sdc,$(wildcard constraints/$(PARTITION)_*.sdc))
COMMON_INPUTS := flow/asap7.tcl $(SETTINGS) flow/stamp.sh
TOOL_VERSIONS = $(shell $(YOSYS) -V; openroad -version)

# Stage logs: the last lines of a failing stage are shown. The digest of a stage's output
# compares two rebuilds; the databases are written byte for byte alike where the tools repeat.
run_stage = mkdir -p $(LOGS) && start=$$(date +%s) && ( $(1) ) > $(LOGS)/$(2).log 2>&1 || { tail -30 $(LOGS)/$(2).log; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s$$(test -f $@ && echo ", digest $$(md5sum < $@ | cut -c1-12)")"

.PHONY: all synth floorplan pdn scan global_place place cts global_route route eco final gds views \
	image image-routed pins ci ci-flow flow-checks check-floorplan check-floorplan-damaged signoff-early \
	signoff signoff-slice clean-partition spares FORCE

all: gds

ifeq ($(DESIGN),rel_top)
synth: top-synth
floorplan: top-floorplan
pdn: top-pdn
place: top-place
else
synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
pdn: $(BUILD)/3_pdn.odb
scan: $(BUILD)/4_scan.odb
global_place: $(BUILD)/5_1_global_place.odb
place: $(BUILD)/5_2_detail_place.odb
spares: $(BUILD)/5_3_spares.odb
cts: $(BUILD)/6_1_cts.odb
global_route: $(BUILD)/6_2_global_route.odb
route: $(BUILD)/6_3_detail_route.odb
eco: $(BUILD)/6_4_eco.odb
final: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds
endif

# Liberty, unzipped once for the tools
LIB_STAMP := build/lib/unzipped
$(LIB_STAMP):
	mkdir -p build/lib
	for file in $(PLATFORM)/lib/NLDM/asap7sc7p5t_*_*VT_[SFT][SFT]_nldm_2*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in *.gz) gunzip -c $$file > build/lib/$$name ;; *) cp $$file build/lib/$$name ;; esac; \
	done
	# OpenSTA drops the clock gates' default rising arc when their falling arc's condition
	# is constant, so a gate held open passes no edge; the copies lose that condition.
	perl -0pi -e 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' build/lib/asap7sc7p5t_SEQ_*.lib
	touch $@

# Stamps hold a hash of each stage's inputs and change only with them
$(BUILD)/1_synth.stamp: FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files in designs/$(PARTITION).json"; exit 1; }
	@STAMP_TEXT="$(TOOL_VERSIONS) $(RTL_INCLUDES)" flow/stamp.sh $@ $(COMMON_INPUTS) flow/synth.tcl flow/abc.script $(RTL_FILES)
$(BUILD)/2_floorplan.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/floorplan.tcl flow/$(PARTITION).pins
$(BUILD)/3_pdn.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/pdn.tcl
$(BUILD)/4_scan.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/scan.tcl
$(BUILD)/5_1_global_place.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/global_place.tcl $(PARTITION_SDC)
$(BUILD)/5_2_detail_place.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/detail_place.tcl $(PARTITION_SDC)
$(BUILD)/5_3_spares.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/spares.tcl flow/settings/$(PARTITION)_spares.tcl
$(BUILD)/6_1_cts.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/cts.tcl $(PARTITION_SDC)
$(BUILD)/6_2_global_route.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/global_route.tcl $(PARTITION_SDC)
$(BUILD)/6_3_detail_route.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/detail_route.tcl flow/route_check.tcl
$(BUILD)/6_4_eco.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/eco.tcl flow/route_check.tcl flow/clock_leaves.tcl $(PARTITION_SDC)
$(BUILD)/6_final.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/final.tcl $(PARTITION_SDC)
$(BUILD)/6_final.gds.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/gds.py
$(VIEW_BUILD)/views.stamp: FORCE
	@flow/stamp.sh $@ $(COMMON_INPUTS) flow/views.tcl flow/view_derates.py constraints/$(PARTITION)_view.sdc \
	  constraints/$(PARTITION)_clock.sdc

# Stages
# The netlist is replaced only when its text changes, so that a change outside the logic
# (a comment, an assertion) reruns synthesis alone.
$(BUILD)/1_synth.done: $(BUILD)/1_synth.stamp $(LIB_STAMP)
	mkdir -p $(BUILD)/reports
	$(call run_stage,OUT_DIR=$(BUILD) REPORT_DIR=$(BUILD)/reports RTL_FILES="$(RTL_FILES)" \
	  RTL_INCLUDES="$(RTL_INCLUDES)" $(YOSYS) -c flow/synth.tcl,1_synth)
	@grep -A3 "Chip area" $(BUILD)/reports/synth_stat.txt | head -2
	@cmp -s $(BUILD)/1_synth.out.v $(BUILD)/1_synth.v && echo "1_synth: netlist unchanged" || cp $(BUILD)/1_synth.out.v $(BUILD)/1_synth.v
	@touch $@
$(BUILD)/1_synth.v: $(BUILD)/1_synth.done
	@test -f $@

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v $(BUILD)/2_floorplan.stamp
	$(call run_stage,IN_NETLIST=$< OUT_DB=$@ $(OPENROAD) flow/floorplan.tcl,2_floorplan)
	@grep -E "^(area|core):" $(LOGS)/2_floorplan.log

$(BUILD)/3_pdn.odb: $(BUILD)/2_floorplan.odb $(BUILD)/3_pdn.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/pdn.tcl,3_pdn)

$(BUILD)/4_scan.odb: $(BUILD)/3_pdn.odb $(BUILD)/4_scan.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/scan.tcl,4_scan)
	@grep "^scan:" $(LOGS)/4_scan.log

$(BUILD)/5_1_global_place.odb: $(BUILD)/4_scan.odb $(BUILD)/5_1_global_place.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/global_place.tcl,5_1_global_place)
	@grep -E "^(worst slack|tns|Design area)" $(LOGS)/5_1_global_place.log

$(BUILD)/5_2_detail_place.odb: $(BUILD)/5_1_global_place.odb $(BUILD)/5_2_detail_place.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/detail_place.tcl,5_2_detail_place)
	@grep -E "^(worst slack|tns|Design area|cells:)|Total|overflow" $(LOGS)/5_2_detail_place.log

# Spare cell groups, their list beside the database
$(BUILD)/5_3_spares.odb: $(BUILD)/5_2_detail_place.odb $(BUILD)/5_3_spares.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ OUT_GROUPS=$(BUILD)/5_3_spares.groups \
	  SPARE_SETTINGS=flow/settings/$(PARTITION)_spares.tcl $(OPENROAD) flow/spares.tcl,5_3_spares)
	@grep -E "^spares:" $(LOGS)/5_3_spares.log

# Clock tree, then timing and hold repair at both repair corners
$(BUILD)/6_1_cts.odb: $(call spare_input,$(BUILD)) $(BUILD)/6_1_cts.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ $(OPENROAD) flow/cts.tcl,6_1_cts)
	@grep -E "^(cts:|slack|Design area)" $(LOGS)/6_1_cts.log

$(BUILD)/6_2_global_route.odb: $(BUILD)/6_1_cts.odb $(BUILD)/6_2_global_route.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	  $(OPENROAD) flow/global_route.tcl,6_2_global_route)
	@grep -E "^(slack|antenna|Design area)|^Total  " $(LOGS)/6_2_global_route.log

$(BUILD)/6_3_detail_route.odb: $(BUILD)/6_2_global_route.odb $(BUILD)/6_3_detail_route.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ REPORT_DIR=$(BUILD)/reports \
	  $(OPENROAD) flow/detail_route.tcl,6_3_detail_route)
	@grep -E "^(route:|antenna)|Total number of violations" $(LOGS)/6_3_detail_route.log | tail -4

# Timing ECO on the routed database
$(BUILD)/6_4_eco.odb: $(BUILD)/6_3_detail_route.odb $(BUILD)/6_4_eco.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/eco.tcl,6_4_eco)
	@grep -E "^(slack|eco:)" $(LOGS)/6_4_eco.log

# Fill, the final database, DEF and netlist
$(BUILD)/6_final.odb: $(BUILD)/6_4_eco.odb $(BUILD)/6_final.stamp
	$(call run_stage,IN_DB=$< OUT_DB=$@ OUT_DEF=$(BUILD)/6_final.def OUT_NETLIST=$(BUILD)/6_final.v \
	  REPORT_DIR=$(BUILD)/reports $(OPENROAD) flow/final.tcl,6_final)
	@grep -E "^(slack|fill|Design area)" $(LOGS)/6_final.log

# GDS from the DEF and the kit's cell layouts; the macros have none
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(BUILD)/6_final.gds.stamp
	$(call run_stage,IN_DEF=$(BUILD)/6_final.def OUT_GDS=$@ DESIGN=$(PARTITION) PLATFORM=$(PLATFORM) \
	  $(PYTHON_EXE) flow/gds.py,6_final_gds)
	@grep -E "^gds:" $(LOGS)/6_final_gds.log

# Views for the top: abstract, and Liberty of each corner from a session of its own
PARTITION_CORNERS := SS TT FF
views: $(VIEW_BUILD)/$(PARTITION).lef $(PARTITION_CORNERS:%=$(VIEW_BUILD)/$(PARTITION)_%.lib)
# Timing views take the parasitics of the partition's sign-off run
SLICE_SIGNOFF_SPEF := build/signoff/$(PARTITION)/parasitics
$(SLICE_SIGNOFF_SPEF)/%.spef:
	@echo "no sign-off parasitics $@: run make signoff-slice first"; exit 1
$(VIEW_BUILD)/$(PARTITION)_%.lib: $(BUILD)/6_final.odb $(VIEW_BUILD)/views.stamp $(LIB_STAMP) $(SLICE_SIGNOFF_SPEF)/%.spef
	$(call run_stage,IN_DB=$< VIEW_CORNER=$* OUT_LIB=$@ IN_SPEF=$(SLICE_SIGNOFF_SPEF)/$*.spef $(OPENROAD) flow/views.tcl,views_$*)
	@grep "^view:" $(LOGS)/views_$*.log
	$(PYTHON) flow/view_derates.py $@.raw $@.derates $@ --summary $(VIEW_BUILD)/derates_$*.txt
$(VIEW_BUILD)/$(PARTITION).lef: $(BUILD)/6_final.odb $(VIEW_BUILD)/views.stamp
	$(call run_stage,IN_DB=$< OUT_LEF=$@ $(OPENROAD) flow/views.tcl,views_lef)
	@grep "^view:" $(LOGS)/views_lef.log

# Full sign-off of the routed partition; with RECORD=1 its figures go into runs/signoff.csv
signoff-slice: $(BUILD)/6_final.odb $(BUILD)/6_final.gds
	$(SIGNOFF) run signoff/$(PARTITION).toml --out build/signoff/$(PARTITION) -j 8 $(if $(RECORD),--record)

# Every level to GDS, sign-off of each, and the own checks; a release run is make signoff RECORD=1
signoff:
	scripts/signoff_all.sh

# Pictures of the placed and routed partition
image-routed: $(BUILD)/6_final.odb
	$(call run_stage,QT_QPA_PLATFORM=offscreen IN_DB=$< OUT_IMAGE=$(BUILD)/routed.png ROUTED=1 \
	  openroad -gui -no_init -no_splash -exit flow/image.tcl,image_routed)
	python3 scripts/png_palette.py $(BUILD)/routed.png
	@echo "image: $(BUILD)/routed.png"

# Picture of the placed partition, its units in colours
image: $(BUILD)/5_2_detail_place.odb
	$(call run_stage,QT_QPA_PLATFORM=offscreen IN_DB=$< OUT_IMAGE=$(BUILD)/placement.png \
	  openroad -gui -no_init -no_splash -exit flow/image.tcl,image)
	@echo "image: $(BUILD)/placement.png"

# Pin order, frozen with the RTL
pins:
	$(PYTHON) flow/pins.py

# Constraint, macro and supply checks in every mode
flow-checks: $(BUILD)/5_1_global_place.odb
	for sdc in constraints/$(PARTITION)_flow.sdc $(MODES:%=constraints/$(PARTITION)_%.sdc); do \
	  legal=$$(test $$sdc = constraints/$(PARTITION)_flow.sdc && echo 1 || echo 0) ; \
	  $(call run_stage,IN_DB=$< CHECK_SDC=$$sdc CHECK_LEGAL=$$legal $(OPENROAD) flow/checks.tcl,checks_$$(basename $$sdc .sdc)) ; \
	  grep "^check:" $(LOGS)/checks_$$(basename $$sdc .sdc).log ; \
	done

# Floorplan and scan targets on the placed database
FLOORPLAN_DB ?= $(BUILD)/5_1_global_place.odb
check-floorplan: $(FLOORPLAN_DB)
	DB=$< $(OPENROAD) scripts/check_floorplan.tcl

# The same check on a copy with bank 0 flipped and one pin moved must fail
check-floorplan-damaged: $(FLOORPLAN_DB)
	@mkdir -p $(LOGS)
	@if DB=$< DAMAGE=1 $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan_damaged.log 2>&1; then \
	  cat $(LOGS)/check_floorplan_damaged.log; echo "check_floorplan passed a damaged floorplan"; exit 1; \
	fi
	@grep -E "^(damage|FAIL)" $(LOGS)/check_floorplan_damaged.log
	@grep -q "^FAIL.*orientation" $(LOGS)/check_floorplan_damaged.log && grep -q "^FAIL.*order" $(LOGS)/check_floorplan_damaged.log
	@echo "check_floorplan failed the damaged floorplan, as it must"

# Constraints and taps by the sign-off command, on the globally placed database
signoff-early: $(BUILD)/5_1_global_place.odb
	$(SIGNOFF) run signoff/$(PARTITION).toml --early $< --out build/signoff/$(PARTITION).early -j 8

ci-flow: flow-checks check-floorplan check-floorplan-damaged

ci: ci-flow signoff-early

clean-partition:
	rm -rf $(BUILD)

FORCE:

-include model/mc/model.mk
-include tb/tb.mk
-include flow/top/top.mk
-include scripts/own/own.mk
-include flow/handoff.mk

# Landing checks, as continuous integration runs them
.PHONY: check
check:
	bash scripts/ci_checks.sh
