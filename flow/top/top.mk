# rel_top: the eight rel_slice partitions as hardened blocks
# Included by the Makefile; the stages follow the partition's conventions.

TOP_DESIGN := rel_top
TOP_BUILD := build/$(TOP_DESIGN)
TOP_LOGS := $(TOP_BUILD)/logs
TOP_SETTINGS := flow/settings/$(TOP_DESIGN).tcl
TOP_INPUTS := flow/asap7.tcl $(TOP_SETTINGS) flow/stamp.sh
TOP_OPENROAD = SETTINGS=$(TOP_SETTINGS) $(OPENROAD)
TOP_SDC := $(wildcard constraints/$(TOP_DESIGN)_*.sdc)

# RTL from the design file; the partition's RTL gives only its ports
TOP_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/$(TOP_DESIGN).json"))["files"] if not f.startswith("rtl/macros/")))')

top_stage = mkdir -p $(TOP_LOGS) && start=$$(date +%s) && ( $(1) ) > $(TOP_LOGS)/$(2).log 2>&1 || { tail -30 $(TOP_LOGS)/$(2).log; exit 1; }; \
  echo "$(2): $$(( $$(date +%s) - start )) s$$(test -f $@ && echo ", digest $$(md5sum < $@ | cut -c1-12)")"

# Partition views
# The partition's own views once it has written all of them, else an abstract of the furthest
# stage of its flow that is up to date. Until the partition is placed, that abstract has no
# wire estimates; once it is routed, its parasitics are extracted.
VIEW_DIR := build/rel_slice_views
VIEW_CORNERS := SS TT FF
VIEW_LIBS := $(VIEW_CORNERS:%=$(VIEW_DIR)/rel_slice_%.lib)
SLICE_VIEWS := build/rel_slice/views
SLICE_VIEW_FILES := rel_slice.lef $(VIEW_CORNERS:%=rel_slice_%.lib)
ifndef SLICE_DB
SLICE_DB := $(shell latest=; for db in $$(ls build/rel_slice/[0-9]_*.odb 2>/dev/null | sort); do \
  { [ -z "$$latest" ] || [ ! $$db -ot $$latest ]; } && latest=$$db; done; echo $$latest)
endif

.PHONY: top-abstract top-synth top-floorplan top-pdn top-scan top-place top-spares top-cts top-route top-eco top-final top-gds \
	top-ir top-image top-image-routed top-signoff-early top-signoff

top-abstract: $(VIEW_DIR)/rel_slice.lef $(VIEW_LIBS)
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_2_detail_place.odb
top-spares: $(TOP_BUILD)/5_3_spares.odb
top-cts: $(TOP_BUILD)/6_1_cts.odb
top-route: $(TOP_BUILD)/6_3_detail_route.odb
top-eco: $(TOP_BUILD)/6_4_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

ifeq ($(words $(wildcard $(SLICE_VIEW_FILES:%=$(SLICE_VIEWS)/%))),4)
# Copies of the partition's views, renewed only when they change
$(VIEW_DIR)/rel_slice.lef $(VIEW_LIBS): FORCE
	@mkdir -p $(VIEW_DIR)
	@cmp -s $(SLICE_VIEWS)/$(@F) $@ || { cp $(SLICE_VIEWS)/$(@F) $@; echo $(SLICE_VIEWS) > $(VIEW_DIR)/source.txt; \
	  echo "views: $@ from $(SLICE_VIEWS)"; }
else
# A copy of the partition database, renewed only when the source changes
$(VIEW_DIR)/rel_slice.odb: FORCE
	@test -n "$(SLICE_DB)" || { echo "no rel_slice database under build/rel_slice"; exit 1; }
	@mkdir -p $(VIEW_DIR)
	@cmp -s $(SLICE_DB) $@ || { cp $(SLICE_DB) $@; echo $(SLICE_DB) > $(VIEW_DIR)/source.txt; echo "views: from $(SLICE_DB)"; }

$(VIEW_DIR)/views.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/views.tcl flow/top/slice_view.sdc

# One corner a session; the slow session also writes the abstract
$(VIEW_DIR)/rel_slice_%.lib: $(VIEW_DIR)/rel_slice.odb $(VIEW_DIR)/views.stamp $(LIB_STAMP)
	$(call top_stage,IN_DB=$< VIEW_CORNER=$* OUT_LIB=$@ $(if $(filter SS,$*),OUT_LEF=$(VIEW_DIR)/rel_slice.lef) \
	  $(TOP_OPENROAD) flow/top/views.tcl,views_$*)
	@grep "^view:" $(TOP_LOGS)/views_$*.log

$(VIEW_DIR)/rel_slice.lef: $(VIEW_DIR)/rel_slice_SS.lib
	@test -f $@
endif

# Stamps
$(TOP_BUILD)/1_synth.stamp: FORCE
	@STAMP_TEXT="$(TOOL_VERSIONS)" flow/stamp.sh $@ $(TOP_INPUTS) flow/top/synth.tcl flow/abc.script $(TOP_RTL_FILES)
$(TOP_BUILD)/2_floorplan.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/floorplan.tcl flow/rel_slice.pins
# The grid checks sign-off's power sources against its own, so only those lines count
$(TOP_BUILD)/3_pdn.stamp: FORCE
	@mkdir -p $(TOP_BUILD) && sed -n '/^sources\./,/^]/p' signoff/$(TOP_DESIGN).toml > $(TOP_BUILD)/signoff_sources.txt
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/pdn.tcl $(TOP_BUILD)/signoff_sources.txt
$(TOP_BUILD)/4_scan.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/scan.tcl
$(TOP_BUILD)/5_1_global_place.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/global_place.tcl $(TOP_SDC)
$(TOP_BUILD)/5_2_detail_place.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/detail_place.tcl $(TOP_SDC)
$(TOP_BUILD)/5_3_spares.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/spares.tcl flow/settings/$(TOP_DESIGN)_spares.tcl
$(TOP_BUILD)/6_1_cts.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/cts.tcl flow/top/hold.tcl flow/top/clocks.tcl $(TOP_SDC)
$(TOP_BUILD)/6_2_global_route.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/global_route.tcl flow/top/hold.tcl flow/top/clocks.tcl $(TOP_SDC)
$(TOP_BUILD)/6_3_detail_route.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/detail_route.tcl flow/route_check.tcl
$(TOP_BUILD)/6_4_eco.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/eco.tcl flow/top/hold.tcl flow/top/rebalance.tcl flow/top/vt_swap.tcl flow/route_check.tcl flow/top/report.tcl flow/top/clocks.tcl $(TOP_SDC)
$(TOP_BUILD)/6_final.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/final.tcl flow/top/report.tcl flow/top/clocks.tcl $(TOP_SDC)
$(TOP_BUILD)/6_final.gds.stamp: FORCE
	@flow/stamp.sh $@ $(TOP_INPUTS) flow/top/gds.py

# Stages
# The netlist is replaced only when its text changes (see the partition's synthesis).
$(TOP_BUILD)/1_synth.done: $(TOP_BUILD)/1_synth.stamp $(LIB_STAMP)
	mkdir -p $(TOP_BUILD)/reports
	$(call top_stage,SETTINGS=$(TOP_SETTINGS) OUT_DIR=$(TOP_BUILD) REPORT_DIR=$(TOP_BUILD)/reports \
	  RTL_FILES="$(TOP_RTL_FILES)" $(YOSYS) -c flow/top/synth.tcl,1_synth)
	@grep -E "^ +[0-9]+ +[0-9.]+ cells$$" $(TOP_BUILD)/reports/synth_stat.txt
	@cmp -s $(TOP_BUILD)/1_synth.out.v $(TOP_BUILD)/1_synth.v && echo "1_synth: netlist unchanged" || cp $(TOP_BUILD)/1_synth.out.v $(TOP_BUILD)/1_synth.v
	@touch $@
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/1_synth.done
	@test -f $@

# A new timing view alone reruns the flow from the tree, where the views' latency is met.
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/2_floorplan.stamp $(VIEW_DIR)/rel_slice.lef | $(VIEW_DIR)/rel_slice_SS.lib
	$(call top_stage,IN_NETLIST=$< OUT_DB=$@ $(TOP_OPENROAD) flow/top/floorplan.tcl,2_floorplan)
	@grep -E "^(area|core|pins|middle stage|trunk):" $(TOP_LOGS)/2_floorplan.log | grep -v "trunk: node"

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_pdn.stamp
	$(call top_stage,IN_DB=$< OUT_DB=$@ OUT_SOURCES=$(TOP_BUILD)/power_sources.toml $(TOP_OPENROAD) flow/top/pdn.tcl,3_pdn)
	@grep -E "^(bumps|grid):" $(TOP_LOGS)/3_pdn.log

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/4_scan.stamp
	$(call top_stage,IN_DB=$< OUT_DB=$@ $(TOP_OPENROAD) flow/top/scan.tcl,4_scan)
	@grep "^scan:" $(TOP_LOGS)/4_scan.log

$(TOP_BUILD)/5_1_global_place.odb: $(TOP_BUILD)/4_scan.odb $(TOP_BUILD)/5_1_global_place.stamp | $(VIEW_DIR)/rel_slice_SS.lib
	$(call top_stage,IN_DB=$< OUT_DB=$@ $(TOP_OPENROAD) flow/top/global_place.tcl,5_1_global_place)
	@grep -E "^(worst slack|tns|Design area|ports|scan: chain)" $(TOP_LOGS)/5_1_global_place.log

$(TOP_BUILD)/5_2_detail_place.odb: $(TOP_BUILD)/5_1_global_place.odb $(TOP_BUILD)/5_2_detail_place.stamp
	$(call top_stage,IN_DB=$< OUT_DB=$@ $(TOP_OPENROAD) flow/top/detail_place.tcl,5_2_detail_place)
	@grep -E "^(worst slack|tns|Design area|cells:)" $(TOP_LOGS)/5_2_detail_place.log

# Spare cell groups, their list beside the database
$(TOP_BUILD)/5_3_spares.odb: $(TOP_BUILD)/5_2_detail_place.odb $(TOP_BUILD)/5_3_spares.stamp
	$(call top_stage,IN_DB=$< OUT_DB=$@ OUT_GROUPS=$(TOP_BUILD)/5_3_spares.groups \
	  SPARE_SETTINGS=flow/settings/$(TOP_DESIGN)_spares.tcl $(TOP_OPENROAD) flow/spares.tcl,5_3_spares)
	@grep -E "^spares:" $(TOP_LOGS)/5_3_spares.log

# Hold repair after the tree's slow-corner session, one session a corner and mode: the flow's
# constraints at the fast and typical corners, then scan shift at each corner, where the port
# clock reaches the register domain through the multiplexer. Sign-off checks hold at all
# three corners, and ports held to the mean arrival miss hold at the typical corner first.
# Arguments: input, output, stage, extra settings, sessions if not these
# Each session: corner, constraints and hold margin in ps
TOP_HOLD_SESSIONS := FF:flow:25 TT:flow:25 SS:shift:25 TT:shift:25 FF:shift:25
# On the detailed route's extraction, ahead of the ECO: sign-off read hold at FF about 5 ps under
# the flow's own extraction in rel_top_leafpos_1, and flat timing wants 10 ps at FF.
TOP_ECO_HOLD_SESSIONS := FF:flow:15 TT:flow:10 SS:shift:10 TT:shift:10 FF:shift:15
top_hold = in=$(1); for session in $(or $(5),$(TOP_HOLD_SESSIONS)); do corner=$${session%%:*}; margin=$${session\#\#*:}; \
	  mode=$${session\#*:}; mode=$${mode%:*}; \
	  out=$(TOP_BUILD)/$(3)_hold_$${corner}_$$mode.odb; \
	  $(call top_stage,IN_DB=$$in OUT_DB=$$out HOLD_CORNER=$$corner HOLD_MARGIN=$$margin HOLD_SDC=constraints/$(TOP_DESIGN)_$$mode.sdc $(4) \
	    $(TOP_OPENROAD) flow/top/hold.tcl,$(3)_hold_$${corner}_$$mode) && \
	  grep -E "^(hold:|slack|antenna)" $(TOP_LOGS)/$(3)_hold_$${corner}_$$mode.log || exit 1; \
	  in=$$out; done; cp $$in $(2)

# Tree below the trunk's taps, balanced to the partitions, setup and hold repair at the slow
# corner; then hold at the fast corner in a session of its own
$(TOP_BUILD)/6_1_cts.odb: $(call spare_input,$(TOP_BUILD)) $(TOP_BUILD)/6_1_cts.stamp $(VIEW_LIBS)
	$(call top_stage,IN_DB=$< OUT_DB=$(TOP_BUILD)/6_1_cts_ss.odb $(TOP_OPENROAD) flow/top/cts.tcl,6_1_cts)
	@grep -E "^(cts:|slack|Design area)" $(TOP_LOGS)/6_1_cts.log | grep -v "cts: round"
	$(call top_hold,$(TOP_BUILD)/6_1_cts_ss.odb,$@,6_1_cts,)

$(TOP_BUILD)/6_2_global_route.odb: $(TOP_BUILD)/6_1_cts.odb $(TOP_BUILD)/6_2_global_route.stamp
	$(call top_stage,IN_DB=$< OUT_DB=$(TOP_BUILD)/6_2_global_route_ss.odb REPORT_DIR=$(TOP_BUILD)/reports \
	  $(TOP_OPENROAD) flow/top/global_route.tcl,6_2_global_route)
	@grep -E "^(routed:|slack|Design area)|^Total  " $(TOP_LOGS)/6_2_global_route.log
	$(call top_hold,$(TOP_BUILD)/6_2_global_route_ss.odb,$@,6_2_global_route,ROUTED=1 REPORT_DIR=$(TOP_BUILD)/reports)

$(TOP_BUILD)/6_3_detail_route.odb: $(TOP_BUILD)/6_2_global_route.odb $(TOP_BUILD)/6_3_detail_route.stamp
	$(call top_stage,IN_DB=$< OUT_DB=$@ REPORT_DIR=$(TOP_BUILD)/reports $(TOP_OPENROAD) flow/top/detail_route.tcl,6_3_detail_route)
	@grep -E "^(route:|antenna)" $(TOP_LOGS)/6_3_detail_route.log

# Register groups balanced and hold repaired on the extracted detailed route, then the timing and
# slew ECO on the routed database, and the last setup misses to SLVT on its extraction
$(TOP_BUILD)/6_4_eco.odb: $(TOP_BUILD)/6_3_detail_route.odb $(TOP_BUILD)/6_4_eco.stamp
	$(call top_stage,IN_DB=$< REPORT_CORNER=SS $(TOP_OPENROAD) flow/top/report.tcl,6_3_detail_route_SS)
	@grep -E "^slack" $(TOP_LOGS)/6_3_detail_route_SS.log
	$(call top_stage,IN_DB=$< IN_SPEF=$(TOP_BUILD)/6_3_detail_route_SS.spef OUT_DB=$(TOP_BUILD)/6_4_eco_rebalance.odb \
	  $(TOP_OPENROAD) flow/top/rebalance.tcl,6_4_eco_rebalance)
	@grep -E "^(rebalance|before|rebalanced|slack)" $(TOP_LOGS)/6_4_eco_rebalance.log
	$(call top_hold,$(TOP_BUILD)/6_4_eco_rebalance.odb,$(TOP_BUILD)/6_4_eco_hold.odb,6_4_eco,IN_SPEF=$(TOP_BUILD)/6_3_detail_route_SS.spef,$(TOP_ECO_HOLD_SESSIONS))
	$(call top_stage,IN_DB=$(TOP_BUILD)/6_4_eco_hold.odb IN_SPEF=$(TOP_BUILD)/6_3_detail_route_SS.spef OUT_DB=$(TOP_BUILD)/6_4_eco_routed.odb \
	  ROUTE_DRC=$(TOP_BUILD)/reports/6_3_route_drc.rpt REPORT_DIR=$(TOP_BUILD)/reports $(TOP_OPENROAD) flow/top/eco.tcl,6_4_eco)
	@grep -E "^(slack|eco:)" $(TOP_LOGS)/6_4_eco.log
	$(call top_stage,IN_DB=$(TOP_BUILD)/6_4_eco_routed.odb REPORT_CORNER=SS $(TOP_OPENROAD) flow/top/report.tcl,6_4_eco_routed_SS)
	$(call top_stage,IN_DB=$(TOP_BUILD)/6_4_eco_routed.odb IN_SPEF=$(TOP_BUILD)/6_4_eco_routed_SS.spef OUT_DB=$@ \
	  $(TOP_OPENROAD) flow/top/vt_swap.tcl,6_4_eco_vt)
	@grep -E "^vt:" $(TOP_LOGS)/6_4_eco_vt.log

# Fill, the final database, DEF and netlist; timing on extracted parasitics, a session a corner
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_4_eco.odb $(TOP_BUILD)/6_final.stamp
	$(call top_stage,IN_DB=$< OUT_DB=$@ OUT_DEF=$(TOP_BUILD)/6_final.def OUT_NETLIST=$(TOP_BUILD)/6_final.v \
	  $(TOP_OPENROAD) flow/top/final.tcl,6_final)
	@grep -E "^fill" $(TOP_LOGS)/6_final.log
	for corner in $(VIEW_CORNERS); do \
	  $(call top_stage,IN_DB=$@ REPORT_CORNER=$$corner $(TOP_OPENROAD) flow/top/report.tcl,6_final_$$corner) && \
	  grep -E "^(slack|skew)" $(TOP_LOGS)/6_final_$$corner.log || exit 1; \
	done

# GDS from the DEF, the kit's cell layouts and the partition's own GDS
# The partition's GDS is read as it stands: as a prerequisite, make would rebuild it here.
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds.stamp
	@test -f build/rel_slice/6_final.gds || { echo "no partition GDS yet"; exit 1; }
	$(call top_stage,IN_DEF=$(TOP_BUILD)/6_final.def OUT_GDS=$@ SLICE_GDS=build/rel_slice/6_final.gds \
	  SLICE_LEF=$(VIEW_DIR)/rel_slice.lef PLATFORM=$(PLATFORM) $(PYTHON_EXE) flow/top/gds.py,6_final_gds)
	@grep -E "^gds:" $(TOP_LOGS)/6_final_gds.log

# Pictures of the newest database
TOP_IMAGE_DB ?= $(lastword $(wildcard $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/5_2_detail_place.odb))
top-image:
	@test -n "$(TOP_IMAGE_DB)" || { echo "no rel_top database yet"; exit 1; }
	$(call top_stage,IN_DB=$(TOP_IMAGE_DB) OUT_IMAGE=$(TOP_BUILD)/floorplan.png QT_QPA_PLATFORM=offscreen \
	  SETTINGS=$(TOP_SETTINGS) openroad -no_init -no_splash -gui -exit flow/top/image.tcl,image)
	@echo "image: $(TOP_BUILD)/floorplan.png from $(TOP_IMAGE_DB)"

top-image-routed: $(TOP_BUILD)/6_final.odb
	$(call top_stage,IN_DB=$< OUT_IMAGE=$(TOP_BUILD)/routed.png ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  SETTINGS=$(TOP_SETTINGS) openroad -no_init -no_splash -gui -exit flow/top/image.tcl,image_routed)
	python3 scripts/png_palette.py $(TOP_BUILD)/routed.png
	@echo "image: $(TOP_BUILD)/routed.png"

# Sign-off: early on the newest database, whole on the final one
TOP_EARLY_INPUT ?= $(or $(lastword $(wildcard $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_pdn.odb $(TOP_BUILD)/5_2_detail_place.odb)),$(TOP_BUILD)/1_synth.v)
top-signoff-early: $(TOP_BUILD)/1_synth.v
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --early $(TOP_EARLY_INPUT) --out build/signoff_early_top -j 4

top-signoff: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds
	$(SIGNOFF) run signoff/$(TOP_DESIGN).toml --out build/signoff/$(TOP_DESIGN) -j 10 $(if $(RECORD),--record)

# Drop of the top's grid with the partition's power from its sign-off run, else an estimate
SLICE_REPORT := build/signoff/rel_slice/report.json
SLICE_POWER = $(shell test -f $(SLICE_REPORT) && $(PYTHON) -c 'import json; print(json.load(open("$(SLICE_REPORT)"))["figures"]["power_mw"] / 1000)')
top-ir: $(TOP_BUILD)/3_pdn.odb
	$(call top_stage,IN_DB=$< SOURCES=$(TOP_BUILD)/power_sources.toml $(if $(SLICE_POWER),SLICE_POWER=$(SLICE_POWER)) \
	  $(TOP_OPENROAD) flow/top/ir.tcl,ir)
	@grep "^ir:" $(TOP_LOGS)/ir.log
