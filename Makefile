# results repeat exactly only at one thread count, and every figure in runs/ comes from 8
THREADS ?= 8
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

OPENROAD := openroad -no_init -exit -threads $(THREADS)
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref

-include model/murphi/model.mk
-include tests/xcheck/xcheck.mk
-include tests/scan/scan.mk
-include tests/formal/formal.mk
-include tb/bench.mk

.PHONY: all synth-head floorplan-head global-head place-head scan-head cts-head global-route-head route-head eco-head final-head eco-top electrical-top electrical-fault-top \
	abstract-head synth-top floorplan-top global-top place-top scan-top cts-top global-route-top route-top final-top \
	ci-flow ci-flow-fault check-floorplan check-floorplan-top check-floorplan-fault early early-head early-top \
	runs-images clean-flow signoff FORCE

all: place-top

# levels
design_fss_head := designs/fss_head.json
design_fss_top := design.json
blackbox_fss_head :=
blackbox_fss_top := fss_head
keep_fss_head :=
# the transform and the run-level coder mapped flat were 0.5 ns slower at the top
keep_fss_top := dct rl_coder

# synthesis: clock gates for four bits or more, ABC's delay target at the clk_hi period
gate_min := 4
synth_period_ps := 7142

json_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(1) $(2))

# kit views that the stages read
cell_views := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(corner).lib)
kit_lefs := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
sram_views = $(foreach macro,$(filter-out $(blackbox_$(1)),$(call json_files,$(design_$(1)),macros)),\
	$(KIT)/sg13g2_sram/lef/$(macro).lef \
	$(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT)/sg13g2_sram/lib/$(macro)_$(corner).lib))
head_views := build/fss_head/abstract/fss_head.lef \
	$(foreach corner,slow typ fast,build/fss_head/abstract/fss_head_$(corner).lib build/fss_head/abstract/latency_$(corner).rpt)

# a stage reruns only when the content of its inputs changes: its stamp holds their hashes and the
# settings, and is rewritten only when they differ from the last run. A generated input is an
# order-only prerequisite of the stamp, so that it is hashed once it is built, and a missing input
# stops the build. The new copy has the shell's process
# number in its name, since the sign-off steps' own makes check the same stamps side by side
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(2)"; } > $@.$$$$.new || { rm -f $@.$$$$.new; exit 1; }; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# a stage's log goes to its folder, and its last lines to the terminal when it fails
run_stage = $(OPENROAD) $(2) > $(1) 2>&1 || { tail -25 $(1); exit 1; }

flow_common = flow/lib/setup.tcl flow/lib/corner_rc.tcl flow/lib/checks.tcl flow/lib/report.tcl flow/lib/image.py flow/$(1)/setup.tcl \
	$(wildcard constraints/$(1).*.sdc) $(kit_lefs) $(cell_views) $(call sram_views,$(1))

define level_rules
build/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$$(call json_files,$(design_$(1)),files) $(design_$(1)) flow/synth.tcl $(cell_views) \
		$$(call sram_views,$(1)),blackbox=$(blackbox_$(1)) keep=$(keep_$(1)) gates=$(gate_min) period=$(synth_period_ps))

build/$(1)/synth/synth.v: build/$(1)/synth/inputs.sha
	DESIGN_JSON=$(design_$(1)) SYNTH_OUT=$$(@D) SYNTH_BLACKBOX="$(blackbox_$(1))" SYNTH_KEEP="$(keep_$(1))" \
		SYNTH_GATE_MIN=$(gate_min) SYNTH_PERIOD_PS=$(synth_period_ps) yosys -c flow/synth.tcl > $$(@D)/synth.log 2>&1 \
		|| { tail -20 $$(@D)/synth.log; exit 1; }

build/$(1)/floorplan/inputs.sha: build/$(1)/synth/inputs.sha FORCE | $(3)
	$$(call stamp,$$< $$(call flow_common,$(1)) flow/lib/floorplan.tcl flow/$(1)/floorplan.tcl $(3),threads=$(THREADS))

build/$(1)/floorplan/floorplan.odb: build/$(1)/floorplan/inputs.sha | build/$(1)/synth/synth.v $(3)
	BLOCK=$(1) $(call run_stage,$$(@D)/floorplan.log,flow/lib/floorplan.tcl)

build/$(1)/scan/inputs.sha: build/$(1)/floorplan/inputs.sha FORCE
	$$(call stamp,$$< $$(call flow_common,$(1)) flow/lib/scan.tcl,threads=$(THREADS))

build/$(1)/scan/scan.odb: build/$(1)/scan/inputs.sha | build/$(1)/floorplan/floorplan.odb
	BLOCK=$(1) $(call run_stage,$$(@D)/scan.log,flow/lib/scan.tcl)

build/$(1)/pdn/inputs.sha: build/$(1)/scan/inputs.sha FORCE
	$$(call stamp,$$< $$(call flow_common,$(1)) flow/lib/pdn.tcl flow/$(1)/grid.tcl,threads=$(THREADS))

build/$(1)/pdn/pdn.odb: build/$(1)/pdn/inputs.sha | build/$(1)/scan/scan.odb
	BLOCK=$(1) $(call run_stage,$$(@D)/pdn.log,flow/lib/pdn.tcl)

build/$(1)/place/global.sha: build/$(1)/pdn/inputs.sha FORCE
	$$(call stamp,$$< $$(call flow_common,$(1)) flow/lib/global_place.tcl,threads=$(THREADS))

build/$(1)/place/global.odb: build/$(1)/place/global.sha | build/$(1)/pdn/pdn.odb
	BLOCK=$(1) $(call run_stage,$$(@D)/global.log,flow/lib/global_place.tcl)

build/$(1)/place/detail.sha: build/$(1)/place/global.sha FORCE
	$$(call stamp,$$< $$(call flow_common,$(1)) flow/lib/detail_place.tcl flow/lib/diodes.tcl,threads=$(THREADS))

build/$(1)/place/detail.odb: build/$(1)/place/detail.sha | build/$(1)/place/global.odb
	BLOCK=$(1) $(call run_stage,$$(@D)/detail.log,flow/lib/detail_place.tcl)

synth-$(2): build/$(1)/synth/synth.v
floorplan-$(2): build/$(1)/pdn/pdn.odb
global-$(2): build/$(1)/place/global.odb
place-$(2): build/$(1)/place/detail.odb
endef

$(eval $(call level_rules,fss_head,head,))
$(eval $(call level_rules,fss_top,top,$(head_views)))

# head from detailed placement to the GDS
head_common := $(call flow_common,fss_head) flow/lib/roots.tcl

build/fss_head/stitch/inputs.sha: build/fss_head/place/detail.sha FORCE
	$(call stamp,$< $(head_common) flow/lib/scan_stitch.tcl,threads=$(THREADS))

build/fss_head/stitch/stitch.odb: build/fss_head/stitch/inputs.sha | build/fss_head/place/detail.odb
	BLOCK=fss_head $(call run_stage,$(@D)/stitch.log,flow/lib/scan_stitch.tcl)

build/fss_head/cts/inputs.sha: build/fss_head/stitch/inputs.sha FORCE
	$(call stamp,$< $(head_common) flow/lib/clock.tcl flow/lib/htree.tcl flow/lib/balance.tcl flow/lib/diodes.tcl flow/lib/clock_repair.tcl,threads=$(THREADS))

build/fss_head/cts/cts.odb: build/fss_head/cts/inputs.sha | build/fss_head/stitch/stitch.odb
	BLOCK=fss_head $(call run_stage,$(@D)/tree.log,flow/lib/clock.tcl)
	BLOCK=fss_head MODE=func_lo INPUT=$(@D)/tree.odb OUTPUT=$(@D)/func_lo.odb \
		$(call run_stage,$(@D)/repair_func_lo.log,flow/lib/clock_repair.tcl)
	BLOCK=fss_head MODE=scan_shift INPUT=$(@D)/func_lo.odb OUTPUT=$(@D)/scan_shift.odb \
		$(call run_stage,$(@D)/repair_scan_shift.log,flow/lib/clock_repair.tcl)
	BLOCK=fss_head MODE=func_hi INPUT=$(@D)/scan_shift.odb OUTPUT=$@ \
		$(call run_stage,$(@D)/repair_func_hi.log,flow/lib/clock_repair.tcl)

build/fss_head/route/global.sha: build/fss_head/cts/inputs.sha FORCE
	$(call stamp,$< $(head_common) flow/lib/global_route.tcl,threads=$(THREADS))

build/fss_head/route/global.odb: build/fss_head/route/global.sha | build/fss_head/cts/cts.odb
	BLOCK=fss_head MODE=func_lo INPUT=build/fss_head/cts/cts.odb OUTPUT=$(@D)/func_lo.odb \
		$(call run_stage,$(@D)/repair_func_lo.log,flow/lib/global_route.tcl)
	BLOCK=fss_head MODE=scan_shift INPUT=$(@D)/func_lo.odb OUTPUT=$(@D)/scan_shift.odb \
		$(call run_stage,$(@D)/repair_scan_shift.log,flow/lib/global_route.tcl)
	BLOCK=fss_head MODE=func_hi INPUT=$(@D)/scan_shift.odb OUTPUT=$@ \
		$(call run_stage,$(@D)/global.log,flow/lib/global_route.tcl)

build/fss_head/route/detail.sha: build/fss_head/route/global.sha FORCE
	$(call stamp,$< $(head_common) flow/lib/detail_route.tcl flow/lib/route_image.py,threads=$(THREADS))

build/fss_head/route/detail.odb: build/fss_head/route/detail.sha | build/fss_head/route/global.odb
	BLOCK=fss_head $(call run_stage,$(@D)/detail.log,flow/lib/detail_route.tcl)

# post-route repair with extracted wires, one mode a session and the main mode last
build/fss_head/eco/inputs.sha: build/fss_head/route/detail.sha FORCE
	$(call stamp,$< $(head_common) flow/lib/eco.tcl flow/lib/extract.tcl,threads=$(THREADS))

build/fss_head/eco/eco.odb: build/fss_head/eco/inputs.sha | build/fss_head/route/detail.odb
	BLOCK=fss_head MODE=func_lo INPUT=build/fss_head/route/detail.odb OUTPUT=$(@D)/func_lo.odb \
		$(call run_stage,$(@D)/func_lo.log,flow/lib/eco.tcl)
	BLOCK=fss_head MODE=scan_shift INPUT=$(@D)/func_lo.odb OUTPUT=$(@D)/scan_shift.odb \
		$(call run_stage,$(@D)/scan_shift.log,flow/lib/eco.tcl)
	BLOCK=fss_head MODE=func_hi INPUT=$(@D)/scan_shift.odb OUTPUT=$@ \
		$(call run_stage,$(@D)/func_hi.log,flow/lib/eco.tcl)

build/fss_head/final/inputs.sha: build/fss_head/eco/inputs.sha FORCE
	$(call stamp,$< $(head_common) flow/lib/final.tcl flow/lib/stream.py $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt \
		$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp,threads=$(THREADS))

build/fss_head/final/final.odb build/fss_head/final/final.gds &: build/fss_head/final/inputs.sha | build/fss_head/eco/eco.odb
	BLOCK=fss_head $(call run_stage,build/fss_head/final/final.log,flow/lib/final.tcl)

scan-head: build/fss_head/stitch/stitch.odb
cts-head: build/fss_head/cts/cts.odb
global-route-head: build/fss_head/route/global.odb
route-head: build/fss_head/route/detail.odb
eco-head: build/fss_head/eco/eco.odb
final-head: build/fss_head/final/final.gds

# top from detailed placement to the GDS: chains balanced with the heads' own, trees below the
# roots, then the trunks to every root and head
top_common := $(call flow_common,fss_top) flow/fss_top/roots.tcl

build/fss_top/stitch/inputs.sha: build/fss_top/place/detail.sha FORCE | build/fss_head/stitch/stitch.odb
	$(call stamp,$< $(top_common) flow/fss_top/stitch.tcl build/fss_head/stitch/chains.rpt,threads=$(THREADS))

build/fss_top/stitch/stitch.odb: build/fss_top/stitch/inputs.sha | build/fss_top/place/detail.odb
	BLOCK=fss_top $(call run_stage,$(@D)/stitch.log,flow/fss_top/stitch.tcl)

build/fss_top/cts/inputs.sha: build/fss_top/stitch/inputs.sha FORCE
	$(call stamp,$< $(top_common) flow/fss_top/clock.tcl flow/fss_top/leaves.tcl flow/fss_top/tree.tcl flow/lib/balance.tcl flow/lib/arrival.tcl flow/lib/htree.tcl flow/fss_top/trunk.tcl flow/lib/clock_repair.tcl flow/lib/sram_hold.tcl,threads=$(THREADS))

build/fss_top/cts/cts.odb: build/fss_top/cts/inputs.sha | build/fss_top/stitch/stitch.odb
	BLOCK=fss_top $(call run_stage,$(@D)/below.log,flow/fss_top/clock.tcl)
	BLOCK=fss_top $(call run_stage,$(@D)/trunk.log,flow/fss_top/trunk.tcl)
	BLOCK=fss_top MODE=func_lo INPUT=$(@D)/tree.odb OUTPUT=$(@D)/func_lo.odb \
		$(call run_stage,$(@D)/repair_func_lo.log,flow/lib/clock_repair.tcl)
	BLOCK=fss_top MODE=scan_shift INPUT=$(@D)/func_lo.odb OUTPUT=$(@D)/scan_shift.odb \
		$(call run_stage,$(@D)/repair_scan_shift.log,flow/lib/clock_repair.tcl)
	BLOCK=fss_top MODE=func_hi INPUT=$(@D)/scan_shift.odb OUTPUT=$@ \
		$(call run_stage,$(@D)/repair_func_hi.log,flow/lib/clock_repair.tcl)

build/fss_top/route/global.sha: build/fss_top/cts/inputs.sha FORCE
	$(call stamp,$< $(top_common) flow/lib/global_route.tcl,threads=$(THREADS))

build/fss_top/route/global.odb: build/fss_top/route/global.sha | build/fss_top/cts/cts.odb
	BLOCK=fss_top MODE=func_lo INPUT=build/fss_top/cts/cts.odb OUTPUT=$(@D)/func_lo.odb \
		$(call run_stage,$(@D)/repair_func_lo.log,flow/lib/global_route.tcl)
	BLOCK=fss_top MODE=scan_shift INPUT=$(@D)/func_lo.odb OUTPUT=$(@D)/scan_shift.odb \
		$(call run_stage,$(@D)/repair_scan_shift.log,flow/lib/global_route.tcl)
	BLOCK=fss_top MODE=func_hi INPUT=$(@D)/scan_shift.odb OUTPUT=$@ \
		$(call run_stage,$(@D)/global.log,flow/lib/global_route.tcl)

build/fss_top/route/detail.sha: build/fss_top/route/global.sha FORCE
	$(call stamp,$< $(top_common) flow/lib/detail_route.tcl flow/lib/route_image.py,threads=$(THREADS))

build/fss_top/route/detail.odb: build/fss_top/route/detail.sha | build/fss_top/route/global.odb
	BLOCK=fss_top $(call run_stage,$(@D)/detail.log,flow/lib/detail_route.tcl)

# post-route repair with extracted wires, one mode a session and the main mode last. The main mode's
# session is repeated on its own routed and extracted output until setup is met, at most
# $(eco_main_rounds) times: its timing repair stops after 10 passes an endpoint, and the nets that it
# changes are estimated from placement until they are routed (on fss_top_route_7 the first session
# ended at -1.255 ns, where a buf_1 of its fanout repair read 0.9 ns slower once routed)
eco_main_rounds := 6

build/fss_top/eco/inputs.sha: build/fss_top/route/detail.sha FORCE
	$(call stamp,$< $(top_common) flow/lib/eco.tcl flow/lib/extract.tcl flow/lib/strengthen.tcl flow/fss_top/eco_main.tcl,threads=$(THREADS) main_rounds=$(eco_main_rounds))

build/fss_top/eco/eco.odb: build/fss_top/eco/inputs.sha | build/fss_top/route/detail.odb
	BLOCK=fss_top MODE=func_lo INPUT=build/fss_top/route/detail.odb OUTPUT=$(@D)/func_lo.odb \
		$(call run_stage,$(@D)/func_lo.log,flow/lib/eco.tcl)
	BLOCK=fss_top MODE=scan_shift INPUT=$(@D)/func_lo.odb OUTPUT=$(@D)/scan_shift.odb \
		$(call run_stage,$(@D)/scan_shift.log,flow/lib/eco.tcl)
	input=$(@D)/scan_shift.odb; \
	for round in $$(seq $(eco_main_rounds)); do \
		BLOCK=fss_top MODE=func_hi INPUT=$$input OUTPUT=$(@D)/func_hi_$$round.odb \
			$(call run_stage,$(@D)/func_hi.log,flow/fss_top/eco_main.tcl); \
		mkdir -p $(@D)/func_hi_$$round; \
		cp $(addprefix $(@D)/func_hi.,log summary setup.rpt hold.rpt electrical.rpt png) $(@D)/func_hi_$$round; \
		input=$(@D)/func_hi_$$round.odb; \
		awk '$$1 == "setup_wns_ns" {met = $$2 >= 0} END {exit !met}' $(@D)/func_hi.summary && break; \
	done; \
	awk '$$1 == "setup_wns_ns" {print "eco: func_hi setup", $$2, "ns after", r, "sessions"}' r=$$round $(@D)/func_hi.summary; \
	cp $$input $@

# electrical repair after the post-route repair's antenna diodes, and the check of its routed and
# extracted result (flow/lib/electrical.tcl)
build/fss_top/electrical/inputs.sha: build/fss_top/eco/inputs.sha FORCE
	$(call stamp,$< $(top_common) flow/lib/electrical.tcl flow/lib/extract.tcl,threads=$(THREADS))

build/fss_top/electrical/electrical.odb: build/fss_top/electrical/inputs.sha | build/fss_top/eco/eco.odb
	BLOCK=fss_top INPUT=build/fss_top/eco/eco.odb OUTPUT=$@ $(call run_stage,$(@D)/electrical.log,flow/lib/electrical.tcl)

# the stage's check alone on the post-route repair's output with 0.4 pF planted on the net nearest
# its driver's limit: the target passes only if the check fails on it. It reads the built database
# without building it, at a thread count of its own, so that it never rebuilds a stage
electrical-fault-top:
	@test -f build/fss_top/eco/eco.odb || { echo "electrical check: build/fss_top/eco/eco.odb not built"; exit 1; }
	@mkdir -p build/fss_top/electrical/check_input
	@if BLOCK=fss_top INPUT=build/fss_top/eco/eco.odb ELECTRICAL_CHECK_ONLY=1 ELECTRICAL_FAULT=0.4 \
			openroad -no_init -exit -threads 4 flow/lib/electrical.tcl > build/fss_top/electrical/check_input/fault.log 2>&1; then \
		echo "electrical check: passed a planted fault"; exit 1; fi; \
	grep -q 'pins over their capacitance or slew limit' build/fss_top/electrical/check_input/fault.log \
		|| { tail -20 build/fss_top/electrical/check_input/fault.log; echo "electrical check: stopped for another reason"; exit 1; }; \
	grep 'planted fault\|pins over' build/fss_top/electrical/check_input/fault.log

build/fss_top/final/inputs.sha: build/fss_top/electrical/inputs.sha FORCE | build/fss_head/final/final.gds
	$(call stamp,$< $(top_common) flow/fss_top/final.tcl flow/lib/stream.py build/fss_head/final/final.gds \
		$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp,threads=$(THREADS))

build/fss_top/final/final.odb build/fss_top/final/final.gds &: build/fss_top/final/inputs.sha | build/fss_top/electrical/electrical.odb
	BLOCK=fss_top $(call run_stage,build/fss_top/final/final.log,flow/fss_top/final.tcl)

scan-top: build/fss_top/stitch/stitch.odb
cts-top: build/fss_top/cts/cts.odb
global-route-top: build/fss_top/route/global.odb
route-top: build/fss_top/route/detail.odb
eco-top: build/fss_top/eco/eco.odb
electrical-top: build/fss_top/electrical/electrical.odb
final-top: build/fss_top/final/final.gds

# head views for the top: abstract from the final database, Liberty in one session a corner
build/fss_head/abstract/inputs.sha: build/fss_head/final/inputs.sha FORCE
	$(call stamp,$< $(call flow_common,fss_head) flow/lib/abstract.tcl,threads=$(THREADS))

$(head_views) &: build/fss_head/abstract/inputs.sha | build/fss_head/final/final.odb
	for corner in slow typ fast; do \
		BLOCK=fss_head CORNERS=$$corner $(call run_stage,build/fss_head/abstract/$$corner.log,flow/lib/abstract.tcl); \
	done

abstract-head: $(head_views)

# continuous integration: the head through global placement, failing on its own checks
ci-flow: build/fss_head/place/global.odb

# each check of ci-flow must stop the flow on a fault planted in a build copy
ci-flow-fault: build/fss_head/pdn/pdn.odb
	BLOCK=fss_head THREADS=$(THREADS) tclsh flow/ci_fault.tcl

# floorplan and scan targets
CHECK_LEVEL ?= fss_head
CHECK_DATABASE ?= build/$(CHECK_LEVEL)/place/global.odb

check-floorplan: $(CHECK_DATABASE)
	BLOCK=$(CHECK_LEVEL) DATABASE=$(CHECK_DATABASE) SETTINGS=flow/$(CHECK_LEVEL)/setup.tcl \
		LEGAL=$(if $(findstring detail,$(CHECK_DATABASE)),1,0) $(OPENROAD) flow/check_floorplan.tcl

check-floorplan-top:
	$(MAKE) check-floorplan CHECK_LEVEL=fss_top CHECK_DATABASE=build/fss_top/place/detail.odb

# each planted fault must make the check fail with its own message
check-floorplan-fault: build/fss_head/place/global.odb
	BLOCK=fss_head DATABASE=$< THREADS=$(THREADS) tclsh flow/check_floorplan_fault.tcl

# early sign-off of the constraints on what has been built
early: early-head early-top

early-head: build/fss_head/place/global.odb
	signoff run signoff/fss_head.toml --early $< --out build/signoff-early/fss_head -j $(THREADS)

early-top: build/fss_top/synth/synth.v
	signoff run signoff/fss_top.toml --early $< --out build/signoff-early/fss_top -j $(THREADS)

# sign-off: every level built to its GDS from the committed files, then the sign-off command on
# each level and the project's own scripts (scan shift, four-state check, flat timing, insertion
# and skew per mode, mode switch on the layout, the antenna rules counted from the joining metal);
# every step runs, and the target fails if any step
# failed. Each step is a target of its own, so that 'make -j4 signoff' runs the head's steps while
# the top is built and the top's steps side by side; a step's output goes to build/signoff/steps/
# NAME.log and its result line to NAME.txt. Steps that share generated inputs (parasitics, SDF)
# wait for the step that writes them.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_JOBS ?= 6
SIGNOFF_FLAGS ?=
# the bound of the mode-switch runs lowered by this much, in a second pair of runs that is a
# diagnosis and not a pass (the bound itself is missed on the layout by the clock paths' rise and
# fall delays, listed in signoff/pending)
SIGNOFF_PULSE_MARGIN ?= 0.2
step_dir := build/signoff/steps
head_final_files := build/fss_head/final/final.gds $(head_views)
top_final_files := $(head_final_files) build/fss_top/final/final.gds
signoff_step_files :=

# A step that ended in an earlier make signoff in this build folder keeps its result line when
# every tracked file but the run records (runs/, README.md) has the same content, as have its
# prerequisites, and its command is the same: a make signoff that a stop cut short then runs
# again only its unfinished steps (the mode-switch runs alone take up to 2.7 hours after the top's
# GDS). Outside a git checkout a step keeps nothing, and SIGNOFF_FRESH=1 runs every step.
SIGNOFF_FRESH ?=
signoff_key = { git ls-files -z -- ':!:runs/' ':!:README.md' | xargs -0 -r sha256sum && echo '$(strip $(2))' \
	&& sha256sum $(1); } | sha256sum | cut -c1-64

# A step's command holds $(MAKE), so make -n would run its recipe: under -n a step records nothing.
signoff_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))

# $(1) name, $(2) prerequisites, $(3) command
define signoff_step
$(step_dir)/$(1).txt: $(2) FORCE
	@if [ -n "$(signoff_dry_run)" ]; then echo "== $(1): dry run, nothing run or recorded"; exit 0; fi; \
		mkdir -p $(step_dir); \
		key=$$$$($(call signoff_key,$(2),$(3))); \
		if [ -z "$(SIGNOFF_FRESH)" ] && git rev-parse --git-dir >/dev/null 2>&1 \
				&& [ -f $$@ ] && [ "$$$$(cat $(step_dir)/$(1).key 2>/dev/null)" = "$$$$key" ]; then \
			echo "== $(1): kept from an earlier run on inputs of the same content: $$$$(cat $$@)"; exit 0; fi; \
		rm -f $$@ $(step_dir)/$(1).key; echo "== $(1): $(strip $(3))"; \
		if $(strip $(3)) > $(step_dir)/$(1).log 2>&1; then result=pass; else result=FAIL; fi; \
		tail -5 $(step_dir)/$(1).log; echo "== $(1): $$$$result"; \
		printf '%-6s %-22s %s\n' "$$$$result" "$(1)" "$(strip $(3))" > $$@; \
		echo "$$$$key" > $(step_dir)/$(1).key
signoff_step_files += $(step_dir)/$(1).txt
endef

$(eval $(call signoff_step,signoff-head,$(head_final_files),\
	signoff run signoff/fss_head.toml --out build/signoff/fss_head -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)))
$(eval $(call signoff_step,scan-sim-head,$(head_final_files),$$(MAKE) scan-sim-head))
$(eval $(call signoff_step,xcheck-netlist-head,$(head_final_files),$$(MAKE) xcheck-netlist-head))
# the top's run reads the head's report for the head inside it
$(eval $(call signoff_step,signoff-top,$(top_final_files) $(step_dir)/signoff-head.txt,\
	signoff run signoff/fss_top.toml --out build/signoff/fss_top -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)))
$(eval $(call signoff_step,scan-sim-top,$(top_final_files),$$(MAKE) scan-sim-top))
$(eval $(call signoff_step,xcheck-netlist-top,$(top_final_files),$$(MAKE) xcheck-netlist-top))
# the antenna rules on each level's GDS with the macros' layouts, a diode counted only from the
# metal that joins it (flow/reports/antenna_strict.sh), which the sign-off command does not judge
$(eval $(call signoff_step,antenna-strict-head,$(head_final_files),$$(MAKE) antenna-strict-head))
$(eval $(call signoff_step,antenna-strict-top,$(top_final_files),$$(MAKE) antenna-strict-top))
$(eval $(call signoff_step,parasitics,$(top_final_files),$$(MAKE) spef-head spef-top))
$(eval $(call signoff_step,flat-timing,$(step_dir)/parasitics.txt,$$(MAKE) flat-timing))
$(eval $(call signoff_step,clock-report,$(step_dir)/parasitics.txt,$$(MAKE) clock-report))
$(eval $(call signoff_step,sdf-layout,$(step_dir)/parasitics.txt,$$(MAKE) sdf-layout))
$(foreach corner,slow fast,\
	$(eval $(call signoff_step,mode-switch-$(corner),$(step_dir)/sdf-layout.txt,\
		$$(MAKE) mode-switch-layout LAYOUT_CORNER=$(corner) LAYOUT_JOBS=2))\
	$(eval $(call signoff_step,mode-switch-$(corner)-diagnosis,$(step_dir)/sdf-layout.txt,\
		$$(MAKE) mode-switch-layout LAYOUT_CORNER=$(corner) LAYOUT_JOBS=2 LAYOUT_PULSE_MARGIN=$(SIGNOFF_PULSE_MARGIN))))

# the sign-off command ends without an error on OPEN and PARTIAL too, so the target also fails
# unless each level's verdict is PASS
signoff: $(signoff_step_files)
	@echo "== verdicts"; \
	for level in fss_head fss_top; do \
		python3 -c 'import json, sys; print("%-9s %s" % (sys.argv[2], json.load(open(sys.argv[1]))["verdict"]))' \
			build/signoff/$$level/report.json $$level 2>/dev/null || echo "$$level   no report"; \
	done > build/signoff/verdicts.txt; \
	cat build/signoff/verdicts.txt; \
	cat $(signoff_step_files) > build/signoff/steps.txt; \
	cat build/signoff/steps.txt; \
	! grep -q '^FAIL' build/signoff/steps.txt && ! grep -vq ' PASS$$' build/signoff/verdicts.txt

# pictures of the placed levels for the run records
runs-images: build/fss_head/place/detail.odb build/fss_top/place/detail.odb
	cp build/fss_head/place/detail.png runs/fss_head_placed.png
	if [ -f build/fss_head/route/detail_routed.png ]; then cp build/fss_head/route/detail_routed.png runs/fss_head_routed.png; fi
	cp build/fss_top/place/detail.png runs/fss_top_placed.png

clean-flow:
	rm -rf build/fss_head build/fss_top build/signoff-early

FORCE:

-include flow/reports/reports.mk
-include tests/layout_sim/layout_sim.mk
-include flow/handoff/handoff.mk
