# Own sign-off checks: make own-checks, and own-checks-bad for their damaged inputs

PYTHON ?= python3
YOSYS ?= yosys
OWN := build/own
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 2
OWN_CELLS := $(OWN)/cells/kit_cells.v
OWN_MODELS := $(OWN_CELLS) scripts/own/cells.sv scripts/own/macros.v
OWN_LEVELS := rel_slice rel_top
# The specification's limit of SLVT cells (Sabahel-REL plan, section Vt)
OWN_SLVT_LIMIT_PCT := 28
OWN_CHECKS := own-scan-shift own-reset-unknowns own-clock-edges own-power own-vt-utilization own-flat-timing own-ir-total \
  own-nested-macro-pins own-view-check own-bist-netlist own-clock-stops own-latch-margin \
  $(if $(filter 1,$(SPARES)),own-spares)

# Newest database of a level
own_newest_db = $(shell ls -t build/$(1)/[0-9]_*.odb 2>/dev/null | head -1)

# A check on a damaged input must fail, with the expected line: command, name, line
own_bad = mkdir -p $(OWN)/bad; \
  if $(1) > $(OWN)/bad/$(2).log 2>&1; then cat $(OWN)/bad/$(2).log; echo "$(2) passed a damaged input"; exit 1; fi; \
  grep -E "^(damage|FAIL)" $(OWN)/bad/$(2).log; \
  grep -q "$(3)" $(OWN)/bad/$(2).log || { echo "$(2) failed, but not on the damage"; exit 1; }; \
  echo "$(2) failed the damaged input, as it must"

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(OWN_CHECKS:%=%-bad) own-power-placed

# The checks that read only the layouts and netlists, those that read the sign-off runs of both levels
# (full load, parasitics, drop, DRC markers), and those that read the hand-off's views; make signoff
# runs the first group beside the top's sign-off.
OWN_CHECKS_SIGNOFF := own-power own-flat-timing own-ir-total own-nested-macro-pins own-latch-margin
OWN_CHECKS_HANDOFF := own-view-check
OWN_CHECKS_LAYOUT := $(filter-out $(OWN_CHECKS_SIGNOFF) $(OWN_CHECKS_HANDOFF),$(OWN_CHECKS))
.PHONY: own-checks-layout own-checks-signoff own-checks-handoff

run_own_checks = failed=; for check in $(1); do echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo "own checks failed:$${failed:- none}"; test -z "$$failed"

own-checks:
	@$(call run_own_checks,$(OWN_CHECKS))

own-checks-layout:
	@$(call run_own_checks,$(OWN_CHECKS_LAYOUT))

own-checks-signoff:
	@$(call run_own_checks,$(OWN_CHECKS_SIGNOFF))

own-checks-handoff:
	@$(call run_own_checks,$(OWN_CHECKS_HANDOFF))

own-checks-bad:
	@failed=; for check in $(OWN_CHECKS:%=%-bad); do echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	echo "damaged inputs not failed:$${failed:- none}"; test -z "$$failed"

# Kit cell models from the Liberty functions; clock gates are in scripts/own/cells.sv
$(OWN_CELLS): build/lib/unzipped
	mkdir -p $(@D)
	commands=; for lib in build/lib/asap7sc7p5t_*_TT_nldm_2*.lib; do \
	  commands="$$commands read_liberty -ignore_miss_func $$lib;"; done; \
	$(YOSYS) -q -p "$$commands write_verilog -noattr $@"

# 1. Scan shift through every chain of the newest database, partition first
own-scan-shift: $(OWN_CELLS)
	$(PYTHON) scripts/own/scan_shift.py --db "$(call own_newest_db,rel_slice)" --out $(OWN)/rel_slice/scan \
	  --models $(OWN_MODELS)
	$(PYTHON) scripts/own/scan_shift.py --db "$(call own_newest_db,rel_top)" --out $(OWN)/rel_top/scan \
	  --block $(OWN)/rel_slice/scan --models $(OWN_MODELS)

own-scan-shift-bad: $(OWN_CELLS)
	@$(call own_bad,$(PYTHON) scripts/own/scan_shift.py --damage --db "$(call own_newest_db,rel_slice)" \
	  --out $(OWN)/bad/scan --models $(OWN_MODELS),scan_shift,^FAIL chain 3)

# 2. Four-state reset of both levels' RTL
own-reset-unknowns: $(OWN_CELLS)
	@failed=; for level in $(OWN_LEVELS); do \
	  $(PYTHON) scripts/own/reset_unknowns.py --design designs/$$level.json --out $(OWN)/$$level/reset \
	    --models $(OWN_MODELS) || failed=1; done; test -z "$$failed"

own-reset-unknowns-bad: $(OWN_CELLS)
	@$(call own_bad,$(PYTHON) scripts/own/reset_unknowns.py --damage --design designs/rel_slice.json \
	  --out $(OWN)/bad/reset --models $(OWN_MODELS),reset_unknowns,^FAIL sts_exact unknown)

# 3. clk_reg edges while scan_en falls, at rel_top
own-clock-edges: $(OWN_CELLS)
	$(PYTHON) scripts/own/clock_edges.py --out $(OWN)/rel_top/clock_edges --models $(OWN_MODELS)

# The divider holding 1, with scan_en falling while clk is low
own-clock-edges-bad: $(OWN_CELLS)
	@$(call own_bad,$(PYTHON) scripts/own/clock_edges.py --damage --offsets 6.25 8.75 \
	  --out $(OWN)/bad/clock_edges --models $(OWN_MODELS),clock_edges,^FAIL scan_en falls 6.25)

# 4. Power ratios against sign-off's full load; fails until the final databases and sign-off runs exist
own-power: $(OWN_CELLS)
	@failed=; for level in $(OWN_LEVELS); do \
	  $(PYTHON) scripts/own/power_ratios.py --level $$level --out $(OWN)/$$level/power --models $(OWN_MODELS) \
	    || failed=1; done; test -z "$$failed"

# Development figures on the newest database, full load simulated too
own-power-placed: $(OWN_CELLS)
	@failed=; for level in $(OWN_LEVELS); do \
	  $(PYTHON) scripts/own/power_ratios.py --placed --level $$level --out $(OWN)/$$level/power_placed \
	    --partition $(OWN)/rel_slice/power_placed --models $(OWN_MODELS) || failed=1; done; test -z "$$failed"

own-power-bad: own-power-waveform-bad $(OWN_CELLS)
	@$(call own_bad,$(PYTHON) scripts/own/power_ratios.py --placed --damage --level rel_slice \
	  --out $(OWN)/bad/power --models $(OWN_MODELS),power_ratios,^FAIL rel_slice report-only)

# A small bench waveform with a real inside the design's scope, read as the power runs read theirs
.PHONY: own-power-waveform-bad
own-power-waveform-bad:
	@$(call own_bad,$(PYTHON) scripts/own/waveform_scope.py --damage --scope rel_slice_tb/dut \
	  --out $(OWN)/bad/waveform,waveform_scope,^FAIL .*real-valued variable rel_slice_tb.dut.period_ns inside)

# 5. SLVT share and utilization of each level's newest database
own-vt-utilization:
	@mkdir -p $(OWN); failed=; for level in $(OWN_LEVELS); do db=$$(ls -t build/$$level/[0-9]_*.odb 2>/dev/null | head -1); \
	  echo "$$level: $${db:-no database}"; \
	  IN_DB=$$db SLVT_LIMIT_PCT=$(OWN_SLVT_LIMIT_PCT) $(OWN_OPENROAD) scripts/own/vt_utilization.tcl \
	    > $(OWN)/$$level.vt_utilization.log 2>&1 || failed=1; \
	  grep -E "^(cells|area|utilization|PASS|FAIL)" $(OWN)/$$level.vt_utilization.log || failed=1; done; \
	test -z "$$failed"

own-vt-utilization-bad:
	@$(call own_bad,DAMAGE=1 IN_DB=$(call own_newest_db,rel_slice) SLVT_LIMIT_PCT=$(OWN_SLVT_LIMIT_PCT) \
	  $(OWN_OPENROAD) scripts/own/vt_utilization.tcl,vt_utilization,^FAIL SLVT share)

# 6. Flat timing of both levels from their sign-off runs
own-flat-timing:
	$(PYTHON) scripts/own/flat_timing.py --out $(OWN)/flat_timing

own-flat-timing-bad:
	@$(call own_bad,$(PYTHON) scripts/own/flat_timing.py --damage --out $(OWN)/bad/flat_timing,flat_timing,^FAIL .*setup WNS)

# 7. Drop from the bumps to a partition's cells at 1.25 times full load, both levels' sign-off runs added
own-ir-total:
	$(PYTHON) scripts/own/ir_total.py

own-ir-total-bad:
	@$(call own_bad,$(PYTHON) scripts/own/ir_total.py --damage,ir_total,^FAIL VDD)

# 8. The top's M4.W.3 markers, each on a supply pin of a macro inside a partition
# The top's DRC reads the partitions' macros as empty cells, so the M4 to M5 via pads on their
# pins stand alone there; the partition's own DRC takes the macros as their LEF pins.
own-nested-macro-pins:
	$(PYTHON) scripts/own/nested_macro_pins.py

own-nested-macro-pins-bad:
	@$(call own_bad,$(PYTHON) scripts/own/nested_macro_pins.py --damage,nested_macro_pins,^FAIL .* lie on no macro supply pin)

# 9. Each level's timing views against its final netlist and sign-off parasitics, port by port, the
# late view for max analysis and the early one for min
OWN_VIEW_FOLDER := build/handoff
OWN_VIEW_EARLY := 1
own-view-check:
	$(PYTHON) scripts/own/view_check.py --views $(OWN_VIEW_FOLDER) $(if $(filter 1,$(OWN_VIEW_EARLY)),--early) \
	  --out $(OWN)/view_check

# One input's setup 20 ps higher in a copy of the partition's slow view, and that view before its derates
own-view-check-bad:
	@$(call own_bad,$(PYTHON) scripts/own/view_check.py --views $(OWN_VIEW_FOLDER) --early --levels rel_slice --corners SS --damage cfg_enable \
	  --out $(OWN)/bad/view_check,view_check,^FAIL rel_slice SS setup: .* at cfg_enable)
	@$(call own_bad,$(PYTHON) scripts/own/view_check.py --views $(OWN_VIEW_FOLDER) --early --levels rel_slice --corners SS \
	  --view build/rel_slice/views/rel_slice_SS.lib.raw --out $(OWN)/bad/view_check_raw,view_check_raw,^FAIL rel_slice SS setup: )

# 10. Memory BIST through the top's ports on the final netlists of the top and its eight partitions
OWN_BIST := $(OWN)/rel_top/bist_netlist
OWN_BIST_ARGS := --top build/rel_top/6_final.v --models $(OWN_CELLS) scripts/own/cells.sv

own-bist-netlist: $(OWN_CELLS)
	$(PYTHON) scripts/own/bist_netlist.py $(OWN_BIST_ARGS) --partition build/rel_slice/6_final.v --out $(OWN_BIST)

# A fault run judged as fault-free, on the same build; and a partition netlist that is not there
own-bist-netlist-bad: $(OWN_CELLS)
	@$(call own_bad,$(PYTHON) scripts/own/bist_netlist.py $(OWN_BIST_ARGS) --partition build/rel_slice/6_final.v \
	  --damage --out $(OWN)/bad/bist_netlist --obj $(OWN_BIST)/obj,bist_netlist,^FAIL .*BIST_STATUS read)
	@$(call own_bad,$(PYTHON) scripts/own/bist_netlist.py $(OWN_BIST_ARGS) --partition build/rel_slice/missing.v \
	  --out $(OWN)/bad/bist_netlist_missing,bist_netlist_missing,^FAIL no netlist build/rel_slice/missing.v)

# 11. The partition's filter and walk clock branches stop after their idle hold, on the RTL and both netlists
OWN_CLOCK_STOPS := --models $(OWN_MODELS)
OWN_CLOCK_STOPS_NETLISTS := --netlists build/rel_slice/1_synth.v build/rel_slice/6_final.v

own-clock-stops: $(OWN_CELLS)
	$(PYTHON) scripts/own/clock_stops.py $(OWN_CLOCK_STOPS) $(OWN_CLOCK_STOPS_NETLISTS) --out $(OWN)/rel_slice/clock_stops

# Sign-off's surviving mutant (reset stuck at 1 in filter_activity) on a copy of the RTL, then also with the
# filter gate's enable tied to 1 in copies of both netlists; and a netlist that is not there
own-clock-stops-bad: $(OWN_CELLS)
	@$(call own_bad,$(PYTHON) scripts/own/clock_stops.py $(OWN_CLOCK_STOPS) --damage \
	  --out $(OWN)/bad/clock_stops,clock_stops,^FAIL rtl filter branch: .* edges where the branch must be stopped)
	@$(call own_bad,$(PYTHON) scripts/own/clock_stops.py $(OWN_CLOCK_STOPS) $(OWN_CLOCK_STOPS_NETLISTS) --damage \
	  --out $(OWN)/bad/clock_stops_netlists,clock_stops_netlists,^FAIL 6_final filter branch: .* edges where the branch must be stopped)
	@$(call own_bad,$(PYTHON) scripts/own/clock_stops.py $(OWN_CLOCK_STOPS) --netlists build/rel_slice/missing.v \
	  --out $(OWN)/bad/clock_stops_missing,clock_stops_missing,^FAIL no netlist build/rel_slice/missing.v)

# 12. Spare groups of each level's final database against the list of its spare stage
OWN_SPARE_DB_rel_slice := build/rel_slice/6_final.odb
OWN_SPARE_DB_rel_top := build/rel_top/6_final.odb
OWN_SPARE_GROUPS_rel_slice := build/rel_slice/5_3_spares.groups
OWN_SPARE_GROUPS_rel_top := build/rel_top/5_3_spares.groups

# GROUPS goes through env, since bash ignores an assignment to its own GROUPS.
own_spare_check = env LEVEL=$(1) IN_DB=$(OWN_SPARE_DB_$(1)) GROUPS=$(OWN_SPARE_GROUPS_$(1)) \
  SPARE_SETTINGS=flow/settings/$(1)_spares.tcl $(OWN_OPENROAD) scripts/own/spare_check.tcl

own-spares:
	@mkdir -p $(OWN); failed=; $(foreach level,$(OWN_LEVELS),echo "$(level): $(OWN_SPARE_DB_$(level))"; \
	  $(call own_spare_check,$(level)) > $(OWN)/$(level).spares.log 2>&1 || failed=1; \
	  grep -E "^(check:|FAIL|spares:)" $(OWN)/$(level).spares.log || failed=1;) \
	test -z "$$failed"

# The middle group of the partition's list taken out of its database, one of its spares driving the
# group's tie net, and the middle group dropped from the top's list
own-spares-bad:
	@$(call own_bad,DAMAGE=group $(call own_spare_check,rel_slice),spares_group,^FAIL rel_slice group g[0-9]* missing [0-9]* of)
	@$(call own_bad,DAMAGE=output $(call own_spare_check,rel_slice),spares_output,^FAIL rel_slice spare output spare_g[0-9]*_INVx1_0/Y drives)
	@$(call own_bad,DAMAGE=list $(call own_spare_check,rel_top),spares_list,^FAIL rel_top group g[0-9]* has .* not in the list)

# 13. The top's setup margin apart from its lockup latches, and the latches' borrowing, each mode at SS
OWN_LATCH_MODES := func shift capture bist

own-latch-margin:
	@mkdir -p $(OWN)/rel_top; failed=; for mode in $(OWN_LATCH_MODES); do \
	  MODE=$$mode $(OWN_OPENROAD) scripts/own/latch_margin.tcl > $(OWN)/rel_top/latch_margin_$$mode.log 2>&1 || failed=1; \
	  grep -E "^(worst|margin|FAIL)" $(OWN)/rel_top/latch_margin_$$mode.log || failed=1; done; \
	test -z "$$failed"

# The partition's parasitics read as the top's
own-latch-margin-bad:
	@$(call own_bad,MODE=func SPEF=build/signoff/rel_slice/parasitics/SS.spef \
	  $(OWN_OPENROAD) scripts/own/latch_margin.tcl,latch_margin,^FAIL func SS: .* nets lack parasitics)
