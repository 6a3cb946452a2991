.PHONY: spef-head spef-top flat-timing clock-report clock-report-head flat-timing-fault clock-report-fault cell-kinds tree-table hold-extraction tree-image clock-layers tree-table-routed

HEAD_FINAL ?= build/fss_head/final
TOP_FINAL ?= build/fss_top/final
REPORT_JOBS ?= 4
FAULT_LEVEL ?= fss_head
REPORT_TIMEOUT ?= 3600

spef_corners := slow typ fast
report_modes := func_hi func_lo scan_shift
report_corners := slow fast
report_openroad := timeout $(REPORT_TIMEOUT) openroad -no_init -exit -threads 1
report_sta := timeout $(REPORT_TIMEOUT) sta -no_splash -exit -threads 1

# parasitics, one session a corner
$(HEAD_FINAL)/fss_head_%.spef: $(HEAD_FINAL)/final.odb flow/lib/spef.tcl flow/lib/corner_rc.tcl
	BLOCK=fss_head CORNER=$* FINAL_DIR=$(HEAD_FINAL) $(report_openroad) flow/lib/spef.tcl > $(HEAD_FINAL)/spef_$*.log 2>&1 \
		|| { tail -20 $(HEAD_FINAL)/spef_$*.log; exit 1; }

$(TOP_FINAL)/fss_top_%.spef: $(TOP_FINAL)/final.odb flow/lib/spef.tcl flow/lib/corner_rc.tcl
	BLOCK=fss_top CORNER=$* FINAL_DIR=$(TOP_FINAL) $(report_openroad) flow/lib/spef.tcl > $(TOP_FINAL)/spef_$*.log 2>&1 \
		|| { tail -20 $(TOP_FINAL)/spef_$*.log; exit 1; }

spef-head: $(foreach corner,$(spef_corners),$(HEAD_FINAL)/fss_head_$(corner).spef)
spef-top: $(foreach corner,$(spef_corners),$(TOP_FINAL)/fss_top_$(corner).spef)

head_report_inputs := $(HEAD_FINAL)/final.v $(foreach corner,$(report_corners),$(HEAD_FINAL)/fss_head_$(corner).spef)
flat_report_inputs := $(head_report_inputs) $(TOP_FINAL)/final.v \
	$(foreach corner,$(report_corners),$(TOP_FINAL)/fss_top_$(corner).spef)

# one sta session for each mode and corner, REPORT_JOBS at a time, each with its log beside its report;
# $(1) level, $(2) script, $(3) report folder
report_files = $(foreach mode,$(report_modes),$(foreach corner,$(report_corners),$(3)/$(mode)_$(corner).rpt))
define report_sessions
	rm -f $(3)/*.rpt
	mkdir -p $(3)
	printf '%s\n' $(foreach mode,$(report_modes),$(foreach corner,$(report_corners),$(mode)_$(corner))) \
		| xargs -P $(REPORT_JOBS) -I{} sh -c 'LEVEL=$(1) MODE=$${0%_*} CORNER=$${0##*_} HEAD_FINAL=$(HEAD_FINAL) \
			TOP_FINAL=$(TOP_FINAL) REPORT_DIR=$(3) $(report_sta) $(2) > $(3)/$$0.log 2>&1 \
			|| { tail -20 $(3)/$$0.log; exit 1; }' {}
	tclsh flow/reports/summary.tcl $(3)/summary.rpt $(report_files)
endef

flat-timing: $(flat_report_inputs)
	$(call report_sessions,fss_top,flow/reports/flat_timing.tcl,build/reports/flat)

clock-report: $(flat_report_inputs)
	$(call report_sessions,fss_top,flow/reports/clock_report.tcl,build/reports/clock)

clock-report-head: $(head_report_inputs)
	$(call report_sessions,fss_head,flow/reports/clock_report.tcl,build/reports/clock_head)

# each check of the sessions must fail on a fault planted in a copy of their inputs
fault_inputs := $(if $(filter fss_top,$(FAULT_LEVEL)),$(flat_report_inputs),$(head_report_inputs))

flat-timing-fault: $(fault_inputs)
	KIND=timing LEVEL=$(FAULT_LEVEL) HEAD_FINAL=$(HEAD_FINAL) TOP_FINAL=$(TOP_FINAL) tclsh flow/reports/fault.tcl

clock-report-fault: $(fault_inputs)
	KIND=clock LEVEL=$(FAULT_LEVEL) HEAD_FINAL=$(HEAD_FINAL) TOP_FINAL=$(TOP_FINAL) tclsh flow/reports/fault.tcl

# placed cells of each level by the step that added them
cell-kinds: $(HEAD_FINAL)/final.odb $(TOP_FINAL)/final.odb
	@for database in $^; do \
		echo "== $$database"; \
		DATABASE=$$database $(report_openroad) flow/reports/cell_kinds.tcl > $$database.kinds 2>&1 \
			|| { tail -5 $$database.kinds; exit 1; }; \
		sed -n '/^kind/,$$p' $$database.kinds; \
	done

# the clock trees at the tree stage on estimated wires: each clock's band by group, the SRAM
# clocks, insertion, the clock cells by kind and the duty cycle at the muxes, one session a mode
tree_levels := fss_head fss_top
tree-table: build/fss_head/cts/cts.odb build/fss_top/cts/cts.odb $(head_views)
	rm -rf build/reports/tree
	mkdir -p build/reports/tree
	printf '%s\n' $(foreach level,$(tree_levels),$(foreach mode,$(report_modes),$(level)_$(mode))) \
		| xargs -P $(REPORT_JOBS) -I{} sh -c 'level=$${0%_func*}; level=$${level%_scan*}; mode=$${0#$${level}_}; \
			BLOCK=$$level CORNERS="slow fast" DATABASE=build/$$level/cts/cts.odb MODE=$$mode REPORT=build/reports/tree/$$0.rpt \
			$(report_openroad) flow/reports/tree_table.tcl > build/reports/tree/$$0.log 2>&1 \
			|| { tail -20 build/reports/tree/$$0.log; exit 1; }' {}

# hold slack of the worst endpoints under the flow's extraction (the corner SPEF above) and under
# sign-off's own (build/signoff/LEVEL/parasitics), which sets the post-route repair's hold margin
hold_levels ?= fss_head fss_top
hold_corners := fast slow
signoff_corner_name := fast fast_1p32V_m40C slow slow_1p08V_125C
hold-extraction: $(foreach level,$(hold_levels),$(foreach corner,$(hold_corners),build/$(level)/final/$(level)_$(corner).spef))
	rm -rf build/reports/hold
	mkdir -p build/reports/hold
	for level in $(hold_levels); do for mode in $(report_modes); do for corner in $(hold_corners); do \
		full=$$(echo $(signoff_corner_name) | tr ' ' '\n' | sed -n "/^$$corner$$/{n;p}"); \
		for source in flow signoff; do \
			spef=build/$$level/final/$${level}_$$corner.spef; \
			if [ $$source = signoff ]; then spef=build/signoff/$$level/parasitics/$$full.spef; fi; \
			LEVEL=$$level MODE=$$mode CORNER=$$corner SPEF=$$spef OUT=build/reports/hold/$${level}_$${mode}_$${corner}_$$source.txt \
				$(report_sta) flow/reports/hold_compare.tcl > build/reports/hold/$${level}_$${mode}_$${corner}_$$source.log 2>&1 \
				|| { tail -20 build/reports/hold/$${level}_$${mode}_$${corner}_$$source.log; exit 1; }; \
		done; \
		python3 flow/reports/hold_compare.py build/reports/hold/$${level}_$${mode}_$${corner}_flow.txt \
			build/reports/hold/$${level}_$${mode}_$${corner}_signoff.txt "$$level $$mode $$corner" \
			| tee -a build/reports/hold/summary.txt || exit 1; \
	done; done; done

# picture of the top's clock structure at the tree stage
tree-image: build/fss_top/cts/cts.odb
	mkdir -p build/reports/tree
	DATABASE=$< OUT=build/reports/tree/fss_top_points.txt $(report_openroad) flow/reports/tree_points.tcl \
		> build/reports/tree/fss_top_points.log 2>&1 || { tail -20 build/reports/tree/fss_top_points.log; exit 1; }
	python3 flow/reports/tree_image.py build/reports/tree/fss_top_points.txt build/reports/tree/fss_top_tree.png

# routed length per layer of the top's trunks, H to the heads and core H-trees (the nets that run
# on the clock layers), from the router's own report
CLOCK_LAYERS_DB ?= $(TOP_FINAL)/final.odb
clock-layers: $(CLOCK_LAYERS_DB) flow/reports/clock_layers.tcl
	mkdir -p build/reports
	BLOCK=fss_top DATABASE=$(CLOCK_LAYERS_DB) REPORT=build/reports/clock_layers.rpt \
		$(report_openroad) flow/reports/clock_layers.tcl > build/reports/clock_layers.log 2>&1 \
		|| { tail -20 build/reports/clock_layers.log; exit 1; }

# the same table on the final top with its routed SPEF, for the SRAM clocks' offsets and the bands
# after routing
tree-table-routed: $(TOP_FINAL)/final.odb $(foreach corner,slow fast,$(TOP_FINAL)/fss_top_$(corner).spef) $(head_views)
	rm -rf build/reports/tree_routed
	mkdir -p build/reports/tree_routed
	printf '%s\n' $(report_modes) | xargs -P $(REPORT_JOBS) -I{} sh -c \
		'BLOCK=fss_top CORNERS="slow fast" DATABASE=$(TOP_FINAL)/final.odb SPEF_PREFIX=$(TOP_FINAL)/fss_top_ MODE=$$0 \
			REPORT=build/reports/tree_routed/fss_top_$$0.rpt $(report_openroad) flow/reports/tree_table.tcl \
			> build/reports/tree_routed/fss_top_$$0.log 2>&1 || { tail -20 build/reports/tree_routed/fss_top_$$0.log; exit 1; }' {}

# the kit's antenna rules on each level's GDS with every macro's layout in it, counting a driver or
# diode only from the metal that joins it (flow/reports/antenna_strict.sh); the fault mode runs the
# strict deck and the kit's deck on three planted cases (flow/reports/antenna_fault.sh)
ANTENNA_THREADS ?= 4
ANTENNA_TIMEOUT ?= 10800
.PHONY: antenna-strict-head antenna-strict-top antenna-strict-fault
antenna-strict-head: $(HEAD_FINAL)/final.gds
	timeout $(ANTENNA_TIMEOUT) flow/reports/antenna_strict.sh $(HEAD_FINAL)/final.gds fss_head build/reports/antenna_head $(ANTENNA_THREADS)

antenna-strict-top: $(TOP_FINAL)/final.gds
	timeout $(ANTENNA_TIMEOUT) flow/reports/antenna_strict.sh $(TOP_FINAL)/final.gds fss_top build/reports/antenna_top $(ANTENNA_THREADS)

antenna-strict-fault:
	flow/reports/antenna_fault.sh build/reports/antenna_fault
