.PHONY: mode-switch-layout mode-switch-layout-fault sdf-layout

# corner of the delays: slow, fast, or zero for the netlists without delays
LAYOUT_CORNER ?= slow
LAYOUT_TESTS ?= mode_switch head_switch
LAYOUT_DIR ?= build/layout_sim
LAYOUT_TIMEOUT ?= 14400
# runs at once, one thread each
LAYOUT_JOBS ?= 1
# ns below half the clk_hi period that a phase may be in a diagnosis run; empty for the requirement's
# bound
LAYOUT_PULSE_MARGIN ?=
# more plusargs of the bench and the start state, for example +start_seed=2
LAYOUT_PLUSARGS ?=

layout_head := build/fss_head/final
layout_top := build/fss_top/final
layout_sta := timeout -k 30 3600 sta -no_splash -exit -threads 1
layout_netlists := $(layout_top)/final.v $(layout_head)/final.v
layout_scripts := tests/layout_sim/run.py tests/layout_sim/prepare.py tests/layout_sim/bench_copy.py tests/layout_sim/start_state.c \
	tests/layout_sim/reset_assert.tcl \
	tb/fss_tb.sv tb/fss_tb_pkg.sv tb/fss_link_partner.sv tb/fss_pulse_check.sv

# SDF of each level on its extracted wires, one session a corner
$(LAYOUT_DIR)/sdf/fss_head_%.sdf: $(layout_head)/final.odb $(layout_head)/fss_head_%.spef tests/layout_sim/sdf.tcl
	@mkdir -p $(@D)
	LEVEL=fss_head CORNER=$* NETLIST=$(layout_head)/final.v SPEF=$(layout_head)/fss_head_$*.spef OUTPUT=$@ \
		$(layout_sta) tests/layout_sim/sdf.tcl > $(@D)/fss_head_$*.log 2>&1 || { tail -20 $(@D)/fss_head_$*.log; exit 1; }

$(LAYOUT_DIR)/sdf/fss_top_%.sdf: $(layout_top)/final.odb $(layout_top)/fss_top_%.spef build/fss_head/abstract/fss_head_%.lib \
		tests/layout_sim/sdf.tcl
	@mkdir -p $(@D)
	LEVEL=fss_top CORNER=$* NETLIST=$(layout_top)/final.v SPEF=$(layout_top)/fss_top_$*.spef \
		HEAD_LIB=build/fss_head/abstract/fss_head_$*.lib OUTPUT=$@ \
		$(layout_sta) tests/layout_sim/sdf.tcl > $(@D)/fss_top_$*.log 2>&1 || { tail -20 $(@D)/fss_top_$*.log; exit 1; }

# mean clock arrival of the flat layout in func_hi, which the bench's clocks are aligned to
$(LAYOUT_DIR)/sdf/arrival_%.txt: $(layout_top)/final.odb $(layout_head)/final.odb $(layout_top)/fss_top_%.spef \
		$(layout_head)/fss_head_%.spef tests/layout_sim/arrival.tcl flow/reports/session.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	LEVEL=fss_top MODE=func_hi CORNER=$* HEAD_FINAL=$(layout_head) TOP_FINAL=$(layout_top) OUTPUT=$@ \
		$(layout_sta) tests/layout_sim/arrival.tcl > $(@D)/arrival_$*.log 2>&1 || { tail -20 $(@D)/arrival_$*.log; exit 1; }

# the time from each reset pin's fall to the fall of the ports that it closes, through their registers'
# asynchronous clears, which the bench waits before it judges a port closed
$(LAYOUT_DIR)/sdf/reset_assert_%.txt: $(layout_top)/final.odb $(layout_head)/final.odb $(layout_top)/fss_top_%.spef \
		$(layout_head)/fss_head_%.spef tests/layout_sim/reset_assert.tcl flow/reports/session.tcl $(wildcard constraints/*.sdc)
	@mkdir -p $(@D)
	LEVEL=fss_top MODE=func_hi CORNER=$* HEAD_FINAL=$(layout_head) TOP_FINAL=$(layout_top) OUTPUT=$@ \
		$(layout_sta) tests/layout_sim/reset_assert.tcl > $(@D)/reset_assert_$*.log 2>&1 || { tail -20 $(@D)/reset_assert_$*.log; exit 1; }

layout_timing = $(foreach file,fss_top fss_head,$(LAYOUT_DIR)/sdf/$(file)_$(1).sdf) $(LAYOUT_DIR)/sdf/arrival_$(1).txt \
	$(LAYOUT_DIR)/sdf/reset_assert_$(1).txt
layout_inputs := $(layout_top)/final.odb $(layout_head)/final.odb $(layout_scripts) \
	$(if $(filter zero,$(LAYOUT_CORNER)),,$(call layout_timing,$(LAYOUT_CORNER)))

sdf-layout: $(call layout_timing,slow) $(call layout_timing,fast)

layout_run = $(LAYOUT_DIR)/$(LAYOUT_CORNER)$(if $(LAYOUT_PULSE_MARGIN),_margin)
layout_margin = $(if $(LAYOUT_PULSE_MARGIN),--pulse-margin $(LAYOUT_PULSE_MARGIN)) \
	$(if $(LAYOUT_PLUSARGS),--plusargs "$(LAYOUT_PLUSARGS)")

# the bench's runs on the final netlists with their four heads; every run is made, each prints its
# lines when it ends, and the target fails if any failed
mode-switch-layout: $(layout_inputs)
	@mkdir -p $(LAYOUT_DIR)
	@printf '%s\n' $(LAYOUT_TESTS) | xargs -P $(LAYOUT_JOBS) -I{} sh -c \
		'python3 tests/layout_sim/run.py --test {} --corner $(LAYOUT_CORNER) --timeout $(LAYOUT_TIMEOUT) $(layout_margin) \
			--out $(layout_run)_{} $(layout_netlists) > $(layout_run)_{}.out 2>&1; status=$$?; \
		cat $(layout_run)_{}.out; exit $$status' \
		|| { echo "mode-switch-layout, $(LAYOUT_CORNER): failed"; exit 1; }
	@if [ -n "$(LAYOUT_PULSE_MARGIN)" ]; then echo "mode-switch-layout, $(LAYOUT_CORNER): diagnosis with the pulse bound" \
		"lowered by $(LAYOUT_PULSE_MARGIN) ns, not a pass of the requirement"; fi

# The top mux's clk_hi gate without its enable latch, which the pulse check must catch at a switch,
# below the top mux's own steady-state phases.
mode-switch-layout-fault: $(layout_inputs)
	python3 tests/layout_sim/run.py --test mode_switch --corner $(LAYOUT_CORNER) --timeout $(LAYOUT_TIMEOUT) --fault \
		$(layout_margin) --out $(layout_run)_fault $(layout_netlists)
