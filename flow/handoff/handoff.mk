.PHONY: handoff handoff-verify handoff-fault power-report power-fault integration-tables

HANDOFF_DIR ?= build/handoff
HANDOFF_LOGS ?= build/handoff_logs
# clock report sessions at a time inside one make job; make -j counts the jobs
HANDOFF_REPORT_JOBS ?= 1
HEAD_FINAL ?= build/fss_head/final
TOP_FINAL ?= build/fss_top/final
HEAD_ABSTRACT ?= build/fss_head/abstract
HANDOFF_TIMEOUT ?= 3600
# the run that the final folders hold, named in the generated tables
HANDOFF_RUN ?= fss_top_route_20 with fss_head_route_11

handoff_corners := slow typ fast
handoff_modes := func_hi func_lo scan_shift
handoff_openroad := timeout $(HANDOFF_TIMEOUT) openroad -no_init -exit -threads 1
handoff_levels := fss_top fss_head
final_of = $(if $(filter fss_top,$(1)),$(TOP_FINAL),$(HEAD_FINAL))

# the layout that the views come from; make does not rebuild it from here when given -o
handoff_finals := $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.odb $(HEAD_FINAL)/final.gds $(HEAD_FINAL)/final.odb \
	$(HEAD_ABSTRACT)/fss_head.lef $(foreach corner,$(handoff_corners),$(HEAD_ABSTRACT)/fss_head_$(corner).lib)
handoff_keep_finals := $(foreach file,$(handoff_finals),-o $(file))

level_files = $(1)/$(1).gds $(1)/$(1).lef $(1)/$(1).v $(1)/$(1).pg.v \
	$(foreach corner,$(handoff_corners),$(1)/$(1)_$(corner).lib $(1)/$(1)_$(corner).spef) \
	$(foreach mode,$(handoff_modes),$(1)/$(1).$(mode).sdc)
clock_files = $(foreach mode,$(handoff_modes),$(foreach corner,slow fast,$(1)/$(mode)_$(corner).rpt)) $(1)/summary.rpt
handoff_files := $(foreach level,$(handoff_levels),$(call level_files,$(level))) $(call clock_files,clock) $(call clock_files,clock_head)

# layouts, checked for their top cell and, at the top, for every placed head
$(HANDOFF_DIR)/fss_top/fss_top.gds: $(TOP_FINAL)/final.gds $(TOP_FINAL)/final.odb flow/handoff/check_gds.py
	klayout -b -r flow/handoff/check_gds.py -rd gds=$< -rd top=fss_top -rd def=$(TOP_FINAL)/final.def
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/fss_head/fss_head.gds: $(HEAD_FINAL)/final.gds $(HEAD_FINAL)/final.odb flow/handoff/check_gds.py
	klayout -b -r flow/handoff/check_gds.py -rd gds=$< -rd top=fss_head -rd def=$(HEAD_FINAL)/final.def
	mkdir -p $(@D) && cp $< $@

# netlists and the top's abstract, one session a level
$(HANDOFF_DIR)/fss_top/fss_top.v $(HANDOFF_DIR)/fss_top/fss_top.pg.v $(HANDOFF_DIR)/fss_top/fss_top.lef &: \
		$(TOP_FINAL)/final.odb $(HEAD_ABSTRACT)/fss_head.lef flow/handoff/views.tcl
	mkdir -p $(HANDOFF_DIR)/fss_top $(HANDOFF_LOGS)
	BLOCK=fss_top FINAL_DIR=$(TOP_FINAL) OUT_DIR=$(HANDOFF_DIR)/fss_top $(handoff_openroad) flow/handoff/views.tcl \
		> $(HANDOFF_LOGS)/fss_top.views.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/fss_top.views.log; exit 1; }

$(HANDOFF_DIR)/fss_head/fss_head.v $(HANDOFF_DIR)/fss_head/fss_head.pg.v &: $(HEAD_FINAL)/final.odb flow/handoff/views.tcl
	mkdir -p $(HANDOFF_DIR)/fss_head $(HANDOFF_LOGS)
	BLOCK=fss_head FINAL_DIR=$(HEAD_FINAL) OUT_DIR=$(HANDOFF_DIR)/fss_head $(handoff_openroad) flow/handoff/views.tcl \
		> $(HANDOFF_LOGS)/fss_head.views.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/fss_head.views.log; exit 1; }

# the head's abstract and timing views are those the top was built and signed off with
$(HANDOFF_DIR)/fss_head/fss_head.lef: $(HEAD_ABSTRACT)/fss_head.lef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/fss_head/fss_head_%.lib: $(HEAD_ABSTRACT)/fss_head_%.lib
	mkdir -p $(@D) && cp $< $@

# the top's timing views, one session a corner on that corner's SPEF with the head's view of it
$(HANDOFF_DIR)/fss_top/fss_top_%.lib: $(TOP_FINAL)/final.odb $(TOP_FINAL)/fss_top_%.spef $(HEAD_ABSTRACT)/fss_head_%.lib \
		flow/handoff/liberty.tcl constraints/fss_top.clocks.sdc
	mkdir -p $(@D) $(HANDOFF_LOGS)
	BLOCK=fss_top CORNERS=$* FINAL_DIR=$(TOP_FINAL) OUT_DIR=$(@D) $(handoff_openroad) flow/handoff/liberty.tcl \
		> $(HANDOFF_LOGS)/fss_top_$*.lib.log 2>&1 || { tail -20 $(HANDOFF_LOGS)/fss_top_$*.lib.log; exit 1; }

# parasitics as the flow writes them (flow/reports/reports.mk)
$(HANDOFF_DIR)/fss_top/fss_top_%.spef: $(TOP_FINAL)/fss_top_%.spef
	mkdir -p $(@D) && cp $< $@

$(HANDOFF_DIR)/fss_head/fss_head_%.spef: $(HEAD_FINAL)/fss_head_%.spef
	mkdir -p $(@D) && cp $< $@

# each mode's constraints with sources, variables and budgets resolved on the built trees, then
# read back in a session of their own
define handoff_sdc
$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc: $(call final_of,$(1))/final.odb \
		$(foreach corner,$(handoff_corners),$(call final_of,$(1))/$(1)_$(corner).spef) \
		$(wildcard constraints/$(1).*.sdc) $(if $(filter fss_top,$(1)),$(foreach corner,$(handoff_corners),$(HEAD_ABSTRACT)/fss_head_$(corner).lib)) \
		flow/handoff/sdc.tcl flow/handoff/sdc_check.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	BLOCK=$(1) MODE=$(2) FINAL_DIR=$(call final_of,$(1)) OUT_DIR=$$(@D) $(handoff_openroad) flow/handoff/sdc.tcl \
		> $(HANDOFF_LOGS)/$(1).$(2).sdc.log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF_LOGS)/$(1).$(2).sdc.log; exit 1; }
	BLOCK=$(1) MODE=$(2) FINAL_DIR=$(call final_of,$(1)) OUT_DIR=$$(@D) $(handoff_openroad) flow/handoff/sdc_check.tcl \
		>> $(HANDOFF_LOGS)/$(1).$(2).sdc.log 2>&1 || { rm -f $$@; tail -20 $(HANDOFF_LOGS)/$(1).$(2).sdc.log; exit 1; }
endef
$(foreach level,$(handoff_levels),$(foreach mode,$(handoff_modes),$(eval $(call handoff_sdc,$(level),$(mode)))))

# insertion and skew from the project's own report targets (flow/reports/reports.mk); a miss there
# stays in the copied summary and in the manifest's notes
handoff_clock_inputs := $(TOP_FINAL)/final.v $(HEAD_FINAL)/final.v flow/reports/clock_report.tcl flow/reports/session.tcl \
	flow/reports/summary.tcl $(wildcard constraints/*.sdc) \
	$(foreach corner,slow fast,$(TOP_FINAL)/fss_top_$(corner).spef $(HEAD_FINAL)/fss_head_$(corner).spef)

$(call clock_files,$(HANDOFF_DIR)/clock) &: $(handoff_clock_inputs) | $(handoff_finals)
	sh flow/handoff/clock.sh build/reports/clock $(HANDOFF_DIR)/clock $(MAKE) --no-print-directory clock-report \
		REPORT_JOBS=$(HANDOFF_REPORT_JOBS) HEAD_FINAL=$(HEAD_FINAL) TOP_FINAL=$(TOP_FINAL) $(handoff_keep_finals)

$(call clock_files,$(HANDOFF_DIR)/clock_head) &: $(handoff_clock_inputs) | $(handoff_finals)
	sh flow/handoff/clock.sh build/reports/clock_head $(HANDOFF_DIR)/clock_head $(MAKE) --no-print-directory clock-report-head \
		REPORT_JOBS=$(HANDOFF_REPORT_JOBS) HEAD_FINAL=$(HEAD_FINAL) TOP_FINAL=$(TOP_FINAL) $(handoff_keep_finals)

# the manifest comes last and lists exactly the files above
handoff: $(addprefix $(HANDOFF_DIR)/,$(handoff_files)) flow/handoff/manifest.py | $(handoff_finals)
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) \
		--note "views of $(TOP_FINAL) and $(HEAD_FINAL); head LEF and Liberty from $(HEAD_ABSTRACT)" \
		--note "clock report, top and heads: $$(tail -n 1 $(HANDOFF_DIR)/clock/summary.rpt)" \
		--note "clock report, head alone: $$(tail -n 1 $(HANDOFF_DIR)/clock_head/summary.rpt)" \
		$(handoff_files)

handoff-verify:
	python3 flow/handoff/manifest.py --verify $(HANDOFF_DIR)

# power at the typical corner on the final netlists and SPEF, with the activity of the workload run
POWER_DIR ?= build/power
power_modes := func_hi func_lo
power_bench := $(call json_files,design.json,files) $(wildcard tb/*.sv) tests/cases/workload/info.txt \
	tests/cases/workload/stim.hex tb/fss_kit_cells.sv design.json

$(POWER_DIR)/workload/activity.txt: $(power_bench) flow/handoff/workload_saif.sh flow/handoff/workload_saif.sv flow/handoff/saif_table.py
	sh flow/handoff/workload_saif.sh $(POWER_DIR)/workload 1
	python3 flow/handoff/saif_table.py $(POWER_DIR)/workload/workload.saif workload_saif/bench/dut $@

$(POWER_DIR)/%.rpt: $(POWER_DIR)/workload/activity.txt $(TOP_FINAL)/final.v $(HEAD_FINAL)/final.v $(TOP_FINAL)/fss_top_typ.spef \
		$(HEAD_FINAL)/fss_head_typ.spef $(wildcard constraints/*.sdc) flow/handoff/power.tcl flow/reports/session.tcl
	LEVEL=fss_top MODE=$* CORNER=typ HEAD_FINAL=$(HEAD_FINAL) TOP_FINAL=$(TOP_FINAL) POWER_DIR=$(POWER_DIR) ACTIVITY=$< \
		timeout $(HANDOFF_TIMEOUT) sta -no_splash -exit -threads 1 flow/handoff/power.tcl > $(POWER_DIR)/$*.log 2>&1 \
		|| { tail -20 $(POWER_DIR)/$*.log; exit 1; }

# the table that doc/power.rst includes
power-report: $(foreach mode,$(power_modes),$(POWER_DIR)/$(mode).rpt) flow/handoff/power_table.py
	python3 flow/handoff/power_table.py --run "$(HANDOFF_RUN)" --out doc/power_table.rst $(foreach mode,$(power_modes),$(POWER_DIR)/$(mode).rpt)

# the power session on the head alone must stop on a damaged activity table and on one without
# its duration
power-fault: $(POWER_DIR)/workload/activity.txt $(HEAD_FINAL)/final.v $(HEAD_FINAL)/fss_head_typ.spef
	sh flow/handoff/power_fault.sh $(POWER_DIR)/fault $< $(HEAD_FINAL) $(TOP_FINAL)

handoff-fault: $(addprefix $(HANDOFF_DIR)/,fss_top/fss_top.lef fss_head/fss_head.lef fss_head/fss_head.func_hi.sdc) | $(handoff_finals)
	sh flow/handoff/fault.sh build/handoff_fault $(HEAD_FINAL) $(HANDOFF_DIR)

# the generated tables of doc/integration.rst
integration-tables: $(HANDOFF_DIR)/fss_top/fss_top.lef $(addprefix $(HANDOFF_DIR)/,$(call clock_files,clock) $(call clock_files,clock_head)) \
		flow/handoff/pin_table.py flow/handoff/clock_table.py
	python3 flow/handoff/pin_table.py $(HANDOFF_DIR)/fss_top/fss_top.lef --macro fss_top --run "$(HANDOFF_RUN)" --out doc/integration_pins.rst
	python3 flow/handoff/clock_table.py --flat $(HANDOFF_DIR)/clock --head $(HANDOFF_DIR)/clock_head --run "$(HANDOFF_RUN)" \
		--out doc/integration_clocks.rst
