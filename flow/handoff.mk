# Hand-off to chip integration: make handoff
# Every input is read as it stands: as prerequisites, make would rebuild the flows here.

HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_OPENROAD := nice -n 10 openroad -no_init -no_splash -exit -threads 2
HANDOFF_PYTHON := nice -n 10 $(PYTHON)
HANDOFF_MACRO_LEFS := $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_64x64.lef

# A step's outputs and command go to a record for the manifest, its output to a log
# Arguments: step, outputs, command
handoff_step = mkdir -p $(HANDOFF_WORK)/steps && start=$$(date +%s) && \
  printf 'outputs: %s\ncommand: %s\n' '$(strip $(2))' '$(strip $(3))' > $(HANDOFF_WORK)/steps/$(1).txt && \
  ( $(3) ) > $(HANDOFF_WORK)/steps/$(1).log 2>&1 || { tail -30 $(HANDOFF_WORK)/steps/$(1).log; exit 1; }; \
  echo "$(1): $$(( $$(date +%s) - start )) s"

.PHONY: handoff handoff-inputs handoff-views power-reports ir-reports handoff-python
.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-bad

handoff:
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/steps
	$(MAKE) --no-print-directory handoff-inputs
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory power-reports
	$(MAKE) --no-print-directory ir-reports
	$(HANDOFF_PYTHON) flow/handoff/manifest.py collect $(HANDOFF) $(HANDOFF_WORK)/steps
	$(MAKE) --no-print-directory handoff-sdc-check
	@echo "handoff: $(HANDOFF), listed in $(HANDOFF)/MANIFEST.txt"

handoff-inputs:
	@$(PYTHON) flow/handoff/manifest.py inputs

# Netlists, abstract, scan chains and spare cells of each level
# The top's chains run through the partition's.
define handoff_layout
	@$(call handoff_step,$(1)_layout,$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(if $(2),$(HANDOFF)/$(1)/$(1).lef),\
	  IN_DB=build/$(1)/6_final.odb OUT_NETLIST=$(HANDOFF)/$(1)/$(1).v OUT_NETLIST_PG=$(HANDOFF)/$(1)/$(1).pg.v \
	  $(if $(2),OUT_LEF=$(HANDOFF)/$(1)/$(1).lef) $(HANDOFF_OPENROAD) flow/handoff/layout.tcl)
	@$(call handoff_step,$(1)_scan,$(HANDOFF)/$(1)/$(1).scan,\
	  IN_DB=build/$(1)/6_final.odb SHIFT_SDC=constraints/$(1)_shift.sdc OUT_CHAINS=$(HANDOFF)/$(1)/$(1).scan \
	  $(if $(3),BLOCK_CHAINS=$(3)) $(HANDOFF_OPENROAD) flow/handoff/scan_chains.tcl)
	@grep "^chains: .* in " $(HANDOFF_WORK)/steps/$(1)_scan.log
	$(if $(filter 1,$(SPARES)),@$(call handoff_step,$(1)_spares,$(HANDOFF)/$(1)/$(1).spares,\
	  IN_DB=build/$(1)/6_final.odb OUT_LIST=$(HANDOFF)/$(1)/$(1).spares $(HANDOFF_OPENROAD) flow/handoff/spare_list.tcl))
	$(if $(filter 1,$(SPARES)),@grep "^spares: " $(HANDOFF_WORK)/steps/$(1)_spares.log)

endef

# The top's timing views of one corner, with the partition's view of that corner inside: late
# (max analysis) and early (min analysis)
define handoff_top_model
	@$(call handoff_step,rel_top_model_$(1),$(foreach suffix,raw derates tables clock,$(HANDOFF_WORK)/rel_top/rel_top_$(1).lib.$(suffix)),\
	  SETTINGS=flow/settings/rel_top.tcl IN_DB=build/rel_top/6_final.odb VIEW_CORNER=$(1) \
	  SLICE_LIB=build/rel_slice/views/rel_slice_$(1).lib SLICE_EARLY_LIB=$(HANDOFF)/rel_slice/rel_slice_$(1)_early.lib \
	  IN_SPEF=build/signoff/rel_top/parasitics/$(1).spef \
	  VIEW_SDC=flow/handoff/rel_top_view.sdc DERATE_SDC=constraints/rel_top_clock.sdc \
	  OUT_LIB=$(HANDOFF_WORK)/rel_top/rel_top_$(1).lib $(HANDOFF_OPENROAD) flow/handoff/top_model.tcl)
	@$(call handoff_step,rel_top_derates_$(1),$(HANDOFF_WORK)/rel_top/rel_top_$(1).lib,\
	  $(PYTHON) flow/view_derates.py $(HANDOFF_WORK)/rel_top/rel_top_$(1).lib.raw \
	  $(HANDOFF_WORK)/rel_top/rel_top_$(1).lib.derates $(HANDOFF_WORK)/rel_top/rel_top_$(1).lib)
	@$(call handoff_step,rel_top_arcs_$(1),$(HANDOFF)/rel_top/rel_top_$(1).lib $(HANDOFF)/rel_top/rel_top_$(1)_early.lib,\
	  $(PYTHON) flow/handoff/view_arcs.py --lib $(HANDOFF_WORK)/rel_top/rel_top_$(1).lib \
	  --tables $(HANDOFF_WORK)/rel_top/rel_top_$(1).lib.tables --clock $(HANDOFF_WORK)/rel_top/rel_top_$(1).lib.clock \
	  --derates $(HANDOFF_WORK)/rel_top/rel_top_$(1).lib.derates --untimed flow/handoff/rel_top.untimed \
	  --late $(HANDOFF)/rel_top/rel_top_$(1).lib --early $(HANDOFF)/rel_top/rel_top_$(1)_early.lib)
	@grep -E "^(arcs|untimed|clock insertion|early):" $(HANDOFF_WORK)/steps/rel_top_arcs_$(1).log

endef

# The partition's early view of one corner; its late view is the flow's, as the top read it
define handoff_slice_early
	@$(call handoff_step,rel_slice_tables_$(1),$(HANDOFF_WORK)/rel_slice/rel_slice_$(1).tables $(HANDOFF_WORK)/rel_slice/rel_slice_$(1).clock,\
	  SETTINGS=flow/settings/rel_slice.tcl IN_DB=build/rel_slice/6_final.odb VIEW_CORNER=$(1) \
	  IN_SPEF=build/signoff/rel_slice/parasitics/$(1).spef OUT_TABLES=$(HANDOFF_WORK)/rel_slice/rel_slice_$(1).tables \
	  OUT_CLOCK=$(HANDOFF_WORK)/rel_slice/rel_slice_$(1).clock $(HANDOFF_OPENROAD) flow/handoff/slice_tables.tcl)
	@$(call handoff_step,rel_slice_arcs_$(1),$(HANDOFF)/rel_slice/rel_slice_$(1)_early.lib,\
	  $(PYTHON) flow/handoff/view_arcs.py --lib build/rel_slice/views/rel_slice_$(1).lib \
	  --tables $(HANDOFF_WORK)/rel_slice/rel_slice_$(1).tables --clock $(HANDOFF_WORK)/rel_slice/rel_slice_$(1).clock \
	  --early $(HANDOFF)/rel_slice/rel_slice_$(1)_early.lib)
	@grep -E "^(arcs|untimed|clock insertion|early):" $(HANDOFF_WORK)/steps/rel_slice_arcs_$(1).log

endef

handoff-views: $(LIB_STAMP)
	mkdir -p $(HANDOFF)/rel_slice $(HANDOFF)/rel_top $(HANDOFF_WORK)/rel_top $(HANDOFF_WORK)/rel_slice
	@$(call handoff_layout,rel_slice,,)
	@$(call handoff_layout,rel_top,abstract,$(HANDOFF)/rel_slice/rel_slice.scan)
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_slice_early,$(corner)))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_top_model,$(corner)))

# Constraints of each level, mode and corner for a chip's sta, without sign-off's sdc.tcl: the
# reference registers of the port budgets are chosen on the final layout at that corner, as sign-off
# chooses them, and written into the mode's constraints
HANDOFF_MODES := func shift capture bist

# Arguments: level, mode, corner, the partition's view at the top
define handoff_sdc
	@$(call handoff_step,$(1)_$(2)_$(3)_pins,$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).pins,\
	  SETTINGS=flow/settings/$(1).tcl IN_DB=build/$(1)/6_final.odb CORNER=$(3) \
	  IN_SPEF=build/signoff/$(1)/parasitics/$(3).spef $(if $(4),SLICE_LIB=$(4)) MODE_SDC=constraints/$(1)_$(2).sdc \
	  OUT_PINS=$(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).pins $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl)
	@$(call handoff_step,$(1)_$(2)_$(3)_sdc,$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc,\
	  $(PYTHON) flow/handoff/sdc.py $(1) $(2) $(HANDOFF_WORK)/sdc/$(1)_$(2)_$(3).pins $(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc)
	@grep "^pins: at_mean_arrival" $(HANDOFF_WORK)/steps/$(1)_$(2)_$(3)_pins.log

endef

handoff-sdc: $(LIB_STAMP)
	mkdir -p $(HANDOFF)/rel_slice/sdc $(HANDOFF)/rel_top/sdc $(HANDOFF_WORK)/sdc
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,rel_slice,$(mode),$(corner),)))
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_sdc,rel_top,$(mode),$(corner),build/rel_slice/views/rel_slice_$(corner).lib)))

# Each hand-off SDC in plain sta on the hand-off's netlists, parasitics and partition views, against
# the figures of the own constraints; it reads the copies that the manifest step makes
handoff-sdc-check: $(LIB_STAMP)
	$(HANDOFF_PYTHON) scripts/own/handoff_sdc_check.py --handoff $(HANDOFF) --records $(HANDOFF_WORK)/sdc \
	  --out $(HANDOFF_WORK)/sdc_check

# A copy of the partition's functional SDC at SS that still sources sdc.tcl, from a path that is not there
handoff-sdc-check-bad: $(LIB_STAMP)
	@mkdir -p $(HANDOFF_WORK); \
	if $(HANDOFF_PYTHON) scripts/own/handoff_sdc_check.py --damage --handoff $(HANDOFF) --records $(HANDOFF_WORK)/sdc \
	  --out $(HANDOFF_WORK)/sdc_check_bad > $(HANDOFF_WORK)/sdc_check_bad.log 2>&1; then \
	  cat $(HANDOFF_WORK)/sdc_check_bad.log; echo "handoff-sdc-check passed a damaged SDC"; exit 1; fi; \
	grep -E "^(damage|FAIL)" $(HANDOFF_WORK)/sdc_check_bad.log; \
	grep -q "^FAIL .*did not read .*damaged/rel_slice_func_SS.sdc" $(HANDOFF_WORK)/sdc_check_bad.log || \
	  { echo "handoff-sdc-check failed, but not on the damaged SDC"; exit 1; }; \
	echo "handoff-sdc-check failed the damaged SDC, as it must"

# Power of the idle, report-only, full-load and memory BIST runs, partition first. A report
# with a failing ratio is still handed off; make own-power is the check.
handoff_power = $(call handoff_step,$(1)_power,$(HANDOFF)/$(1)/power.txt $(HANDOFF)/$(1)/power.json,\
	  rm -f $(HANDOFF)/$(1)/power.txt; $(HANDOFF_PYTHON) scripts/own/power_ratios.py --level $(1) \
	  --out $(HANDOFF_WORK)/$(1)/power --partition $(HANDOFF_WORK)/rel_slice/power --models $(OWN_MODELS) \
	  --report $(HANDOFF)/$(1)/power.txt || test -s $(HANDOFF)/$(1)/power.txt); \
	grep -E "^(PASS|FAIL)" $(HANDOFF_WORK)/steps/$(1)_power.log

power-reports: $(OWN_CELLS)
	@$(call handoff_power,rel_slice)
	@$(call handoff_power,rel_top)

# Static drop of each rail at 1.25 times full load, and a map of each level
# The maps import matplotlib, which the tools' image lacks.
handoff-python:
	@$(PYTHON) -c "import matplotlib" 2>/dev/null || $(PYTHON) -m pip install matplotlib

ir-reports: handoff-python
	@$(call handoff_step,ir_reports,$(foreach level,rel_slice rel_top,$(HANDOFF)/$(level)/ir.txt $(HANDOFF)/$(level)/ir.json),\
	  rm -f $(HANDOFF)/rel_top/ir.txt; $(HANDOFF_PYTHON) scripts/own/ir_total.py --report-dir $(HANDOFF) \
	  || test -s $(HANDOFF)/rel_top/ir.txt)
	@grep -E "^(PASS|FAIL)" $(HANDOFF_WORK)/steps/ir_reports.log
	@$(call handoff_step,rel_slice_drop_map,$(HANDOFF)/rel_slice/ir_drop.png,\
	  $(HANDOFF_PYTHON) flow/handoff/drop_map.py --level rel_slice --signoff build/signoff/rel_slice \
	  --def build/rel_slice/6_final.def --lef $(HANDOFF_MACRO_LEFS) --out $(HANDOFF)/rel_slice/ir_drop.png)
	@$(call handoff_step,rel_top_drop_map,$(HANDOFF)/rel_top/ir_drop.png,\
	  $(HANDOFF_PYTHON) flow/handoff/drop_map.py --level rel_top --signoff build/signoff/rel_top \
	  --def build/rel_top/6_final.def --lef build/rel_slice/views/rel_slice.lef --out $(HANDOFF)/rel_top/ir_drop.png)
