include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := qt_slice-place

BUILD_ROOT := build
REAL_BUILD_ROOT = $(shell readlink -f $(BUILD_ROOT))
LEVELS := qt_slice qt_top

# DESIGN FILES
# The RTL of a level is the file list of its design description, else all RTL.
design_files = $(if $(wildcard designs/$(1).json),\
    $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json),\
    $(sort $(wildcard rtl/*.sv)))
mode_constraints = constraints/$(1)_func.sdc constraints/$(1)_drivers.sdc

qt_slice_MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
qt_slice_BLACKBOXES :=
qt_slice_CLOCKS := clk
qt_top_MACRO_LIBS := $(LIB_DIR)/fakeram7_2048x39.lib $(BUILD_ROOT)/qt_slice/abstract/qt_slice_slow.lib
qt_top_BLACKBOXES := qt_slice
qt_top_CLOCKS := clk qclk

# CONTENT STAMPS
# A stage is redone when the md5 of its inputs differs from the one in its
# stamp, whatever the dates of the files or the folder of the build. A stage
# that fails leaves no stamp.
# $(1) level, $(2) stage, $(3) input files, $(4) command
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@sum=$$(for file in $(3); do md5sum < $$file || exit 1; done | md5sum | cut -c1-32); \
	stamp=$(BUILD_ROOT)/$(1)/$(2).md5; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ]; then \
	    echo "$(1) $(2): inputs unchanged"; \
	else \
	    rm -f $$stamp; \
	    echo "$(1) $(2): running, log in $(BUILD_ROOT)/$(1)/logs/$(2).log"; \
	    start=$$(date +%s); \
	    if ! $(4) > $(BUILD_ROOT)/$(1)/logs/$(2).log 2>&1; then \
	        tail -n 30 $(BUILD_ROOT)/$(1)/logs/$(2).log; \
	        echo "$(1) $(2): failed"; \
	        exit 1; \
	    fi; \
	    echo "$$sum" > $$stamp; \
	    echo "$(1) $(2): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

stage_env = LEVEL=$(1) BUILD_DIR=$(BUILD_ROOT)/$(1) BUILD_ROOT=$(BUILD_ROOT) \
    THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)

# Every file that a stage sources is an input of that stage. Besides the
# project's files, the stages source the kit's wire and track scripts, and the
# constraints source the sign-off command's SDC helper.
SOURCED_OUTSIDE := $(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl /opt/signoff/sdc.tcl
flow_inputs = $(wildcard flow/common/*.tcl) flow/$(1)/config.tcl $(addprefix constraints/$(1)_,drivers.sdc func.sdc shift.sdc) \
    $(SOURCED_OUTSIDE)

# SYNTHESIS
SYNTH_TARGETS := $(addsuffix -synth,$(LEVELS))
.PHONY: $(SYNTH_TARGETS)
$(SYNTH_TARGETS): %-synth:
	$(call run_stage,$*,synth,\
	    $(call design_files,$*) $(call mode_constraints,$*) $(SYNTH_SCRIPT) tools/tools.mk $($*_MACRO_LIBS) $(SOURCED_OUTSIDE),\
	    env $(call stage_env,$*) RTL_FILES="$(call design_files,$*)" SDC_FILES="$(call mode_constraints,$*)" \
	        BLACKBOXES="$($*_BLACKBOXES)" MACRO_LIBS="$($*_MACRO_LIBS)" $(SYNTHESIZE))

# The top times each slice by the slice's own slow view.
qt_top-synth: qt_slice-abstract-slow qt_slice-abstract-typical qt_slice-abstract-fast

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and
# .def into build/LEVEL. The top's stages live in flow/qt_top. LEVEL_STAGE_SOURCES
# names the files that a stage sources besides the common ones.
qt_top_floorplan_SOURCES := flow/qt_top/pins.tcl
qt_top_place_SOURCES := flow/qt_top/pins.tcl
define layout_stage
.PHONY: $(addsuffix -$(1),$(LEVELS))
$(addsuffix -$(1),$(LEVELS)): %-$(1): %-$(2)
	$$(call run_stage,$$*,$(1),\
	    $(BUILD_ROOT)/$$*/$(2).md5 flow/$$*/$(1).tcl $$(call flow_inputs,$$*) $$($$*_PHYSICAL_VIEWS) $$($$*_$(1)_SOURCES),\
	    env $$(call stage_env,$$*) $$(LAYOUT) flow/$$*/$(1).tcl)
endef
$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,place,pdn))

# The top's database holds the slice's physical view from its floorplan on.
qt_top_PHYSICAL_VIEWS := $(BUILD_ROOT)/qt_slice/abstract/qt_slice.lef
qt_top-floorplan: qt_slice-lef

# CLOCK TREE AND ROUTING
# Both stages repair setup at the slow corner and hold at the fast one, so
# their sessions load the two corners. The routed slice is written under the
# hand-off names final.odb, final.def and final.v, which later steps read when
# they are given the stage route.
.PHONY: qt_slice-cts qt_slice-route
qt_slice-cts: qt_slice-place
	$(call run_stage,qt_slice,cts,\
	    $(BUILD_ROOT)/qt_slice/place.md5 flow/qt_slice/cts.tcl $(call flow_inputs,qt_slice),\
	    env $(call stage_env,qt_slice) CORNERS="slow fast" $(LAYOUT) flow/qt_slice/cts.tcl)
qt_slice-route: qt_slice-cts
	$(call run_stage,qt_slice,route,\
	    $(BUILD_ROOT)/qt_slice/cts.md5 flow/qt_slice/route.tcl $(call flow_inputs,qt_slice),\
	    env $(call stage_env,qt_slice) CORNERS="slow fast" $(LAYOUT) flow/qt_slice/route.tcl)
stage_database = $(if $(filter route,$(1)),final,$(1))

# The top's clock tree stage also stitches its scan chains, and times each
# slice by the slice's own views at both corners.
TOP_VIEWS := $(addprefix $(BUILD_ROOT)/qt_slice/abstract/,qt_slice.lef qt_slice_slow.lib qt_slice_fast.lib)
.PHONY: qt_top-cts qt_top-route
qt_top-cts: qt_top-place
	$(call run_stage,qt_top,cts,\
	    $(BUILD_ROOT)/qt_top/place.md5 flow/qt_top/cts.tcl flow/qt_top/clock_report.tcl $(TOP_VIEWS) $(call flow_inputs,qt_top),\
	    env $(call stage_env,qt_top) CORNERS="slow fast" $(LAYOUT) flow/qt_top/cts.tcl)
qt_top-route: qt_top-cts
	$(call run_stage,qt_top,route,\
	    $(BUILD_ROOT)/qt_top/cts.md5 flow/qt_top/route.tcl flow/qt_top/clock_report.tcl $(TOP_VIEWS) $(call flow_inputs,qt_top),\
	    env $(call stage_env,qt_top) CORNERS="slow fast" $(LAYOUT) flow/qt_top/route.tcl)

# SLICE GDS
# KLayout streams the routed DEF with the platform's layer map and merges the
# cells' own layouts. The platform has no layout for its SRAM macros.
SLICE_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)
CELL_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)
.PHONY: qt_slice-gds
qt_slice-gds: qt_slice-route
	$(call run_stage,qt_slice,gds,\
	    $(BUILD_ROOT)/qt_slice/route.md5 scripts/stream_gds.py,\
	    klayout -zz -r scripts/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd top=qt_slice \
	        -rd def_file=$(BUILD_ROOT)/qt_slice/final.def -rd out_file=$(BUILD_ROOT)/qt_slice/final.gds \
	        -rd lefs="$(SLICE_LEFS)" -rd gds="$(CELL_GDS)")

# TOP ECO
# The last setup misses of the routed top are mended on its database, each
# corner measured in a session of its own. It writes eco.odb, eco.def, eco.v
# and eco.spef, the top's hand-off, and a report of every corner.
.PHONY: qt_top-eco
qt_top-eco: qt_top-route
	$(call run_stage,qt_top,eco,\
	    $(BUILD_ROOT)/qt_top/route.md5 flow/qt_top/eco.tcl $(TOP_VIEWS) $(call flow_inputs,qt_top),\
	    ( $(call eco_step,slow,CORNER=slow) && $(call eco_step,fast,CORNER=fast) && $(call eco_step,setup,CORNER=slow) && \
	      $(call eco_step,edit,CORNERS="slow fast") && $(call eco_step,report,CORNER=slow) && \
	      $(call eco_step,report,CORNER=typical) && $(call eco_step,report,CORNER=fast) ))
eco_step = env $(call stage_env,qt_top) ECO_STEP=$(1) $(2) $(LAYOUT) flow/qt_top/eco.tcl

# TOP GDS
# The slices come from their own GDS, which holds the slice's cells as well.
TOP_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_2048x39.lef) \
    $(abspath $(BUILD_ROOT)/qt_slice/abstract/qt_slice.lef)
.PHONY: qt_top-gds
qt_top-gds: qt_top-eco qt_slice-gds
	$(call run_stage,qt_top,gds,\
	    $(BUILD_ROOT)/qt_top/eco.md5 $(BUILD_ROOT)/qt_slice/gds.md5 scripts/stream_gds.py,\
	    klayout -zz -r scripts/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd top=qt_top \
	        -rd def_file=$(BUILD_ROOT)/qt_top/eco.def -rd out_file=$(BUILD_ROOT)/qt_top/final.gds \
	        -rd lefs="$(TOP_LEFS)" -rd gds="$(CELL_GDS) $(BUILD_ROOT)/qt_slice/final.gds")

# SLICE PICTURE
# The committed picture of the routed slice, about 770 pixels wide and cut
# to 64 colours, which keeps it near 130 kB.
.PHONY: qt_slice-image
qt_slice-image: qt_slice-route
	mkdir -p doc/images
	env QT_QPA_PLATFORM=offscreen LEVEL=qt_slice BUILD_ROOT=$(BUILD_ROOT) STAGE=final PLATFORM_DIR=$(PLATFORM_DIR) \
	    RESOLUTION=0.18 openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD_ROOT)/qt_slice/logs/image.log 2>&1
	convert $(BUILD_ROOT)/qt_slice/reports/final.png -colors 64 PNG8:doc/images/qt_slice.png

# The committed picture of the routed top, drawn fine enough to show cells and
# scaled down to 800 pixels.
.PHONY: qt_top-image
qt_top-image: qt_top-eco
	mkdir -p doc/images
	env LEVEL=qt_top STAGE=eco BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	    RESOLUTION=0.12 openroad -no_splash -exit scripts/layout_image.tcl > $(BUILD_ROOT)/qt_top/logs/image.log 2>&1
	convert $(BUILD_ROOT)/qt_top/reports/eco.png -resize 800x -colors 64 PNG8:doc/images/qt_top.png

# SCAN SHIFT SIMULATION
# A pattern is shifted through every chain of the routed netlist, and must
# leave each chain after exactly its length in flops, as the stitching
# reported it. The kit's cell models exist for the regular threshold only, so
# a copy is renamed to each flavour in use.
SCAN_NETLIST ?= $(BUILD_ROOT)/qt_slice/final.v
SCAN_DIR := $(BUILD_ROOT)/qt_slice/scan_shift
.PHONY: qt_slice-scan
qt_slice-scan: qt_slice-route
	@mkdir -p $(SCAN_DIR)
	@for vt in L SL; do \
	    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v > $(SCAN_DIR)/cells_$$vt.v; \
	done
	@lengths=$$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(BUILD_ROOT)/qt_slice/reports/scan_chains.txt); \
	$(SIMULATE_GATES) --top qt_slice_scan_tb $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v tb/models/fakeram_256x128.sv \
	    $(SCAN_NETLIST) tests/scan/scan_shift_check.sv tests/scan/qt_slice_scan_tb.sv $$lengths > $(SCAN_DIR)/scan.log 2>&1 \
	    || { grep -m 12 "scan shift\|rror" $(SCAN_DIR)/scan.log; echo "qt_slice scan shift: failed, log in $(SCAN_DIR)/scan.log"; exit 1; }
	@grep "^scan shift" $(SCAN_DIR)/scan.log

# The top's chains 0 to 7 run through the slices' own chains, two to a
# slice; 8 to 11 are the top's own.
TOP_SCAN_DIR := $(BUILD_ROOT)/qt_top/scan_shift
.PHONY: qt_top-scan
qt_top-scan: qt_slice-scan qt_top-eco
	@mkdir -p $(TOP_SCAN_DIR)
	@slice=$$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' $(BUILD_ROOT)/qt_slice/reports/scan_chains.txt); \
	lengths=$$(for chain in 0 1 2 3 4 5 6 7; do \
	    echo "$$slice" | awk -v chain=$$chain '$$1 == chain % 2 {print "+length" chain "=" $$2}'; done; \
	    sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(BUILD_ROOT)/qt_top/reports/scan_chains.txt); \
	$(SIMULATE_GATES) --top qt_top_scan_tb $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v tb/models/fakeram_256x128.sv \
	    tb/models/fakeram7_2048x39.sv $(BUILD_ROOT)/qt_slice/final.v $(BUILD_ROOT)/qt_top/eco.v \
	    tests/scan/scan_shift_check.sv tests/scan/qt_top_scan_tb.sv $$lengths > $(TOP_SCAN_DIR)/scan.log 2>&1 \
	    || { grep -m 12 "scan shift\|rror" $(TOP_SCAN_DIR)/scan.log; echo "qt_top scan shift: failed, log in $(TOP_SCAN_DIR)/scan.log"; exit 1; }
	@grep "^scan shift" $(TOP_SCAN_DIR)/scan.log

# SLICE VIEWS
# One session for each corner, because a session with several corners writes
# the slow clock-to-output into every view.
ABSTRACT_STAGE ?= route
ABSTRACT_TARGETS := $(addprefix qt_slice-abstract-,slow typical fast)
.PHONY: qt_slice-abstract $(ABSTRACT_TARGETS)
qt_slice-abstract: $(ABSTRACT_TARGETS) qt_slice-lef
$(ABSTRACT_TARGETS): qt_slice-abstract-%: qt_slice-$(ABSTRACT_STAGE)
	$(call run_stage,qt_slice,abstract_$*,\
	    $(BUILD_ROOT)/qt_slice/$(ABSTRACT_STAGE).md5 flow/qt_slice/abstract.tcl $(call flow_inputs,qt_slice),\
	    env $(call stage_env,qt_slice) STAGE=$(call stage_database,$(ABSTRACT_STAGE)) CORNER=$* NO_DRIVERS=1 \
	        $(LAYOUT) flow/qt_slice/abstract.tcl)

# The physical view takes its pin edge from the slice's GDS: the layout
# tool's abstract covers the pins, and the top's router must reach each one
# along its own M5 track from outside. The strip is in um.
SLICE_PIN_STRIP := 0.3
.PHONY: qt_slice-lef
qt_slice-lef: qt_slice-abstract-slow qt_slice-gds
	$(call run_stage,qt_slice,lef,\
	    $(BUILD_ROOT)/qt_slice/abstract_slow.md5 $(BUILD_ROOT)/qt_slice/gds.md5 flow/qt_slice/pin_edge.py,\
	    klayout -zz -r flow/qt_slice/pin_edge.py -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	        -rd lef_in=$(BUILD_ROOT)/qt_slice/abstract/qt_slice_bloated.lef -rd gds=$(BUILD_ROOT)/qt_slice/final.gds \
	        -rd lef_out=$(BUILD_ROOT)/qt_slice/abstract/qt_slice.lef -rd strip=$(SLICE_PIN_STRIP))

# EQUIVALENCE
# The last netlist of a level's flow against its RTL, with scan held off. The
# netlist is first matched register by register with the synthesized one,
# which names the gate of a layout fault within seconds.
EQUIV_STAGE ?= place
EQUIV_TARGETS := $(addsuffix -equiv,$(LEVELS))
.PHONY: $(EQUIV_TARGETS)
$(EQUIV_TARGETS): %-equiv: %-$(EQUIV_STAGE)
	@echo "$* equivalence of the $(EQUIV_STAGE) netlist: log in $(BUILD_ROOT)/$*/logs/equiv.log"
	@env $(call stage_env,$*) STAGE=$(call stage_database,$(EQUIV_STAGE)) EQUIV_NETLIST=$(BUILD_ROOT)/$*/$(EQUIV_STAGE)_equiv.v \
	    $(LAYOUT) flow/common/equiv_netlist.tcl > $(BUILD_ROOT)/$*/logs/equiv_netlist.log 2>&1
	@( $(call match_netlists,$*,$(REAL_BUILD_ROOT)/$*/equiv_layout,$(REAL_BUILD_ROOT)/$*/synth.v,\
	    $(REAL_BUILD_ROOT)/$*/$(EQUIV_STAGE)_equiv.v,$($*_CLOCKS),$(abspath $(filter $(BUILD_ROOT)/%,$($*_MACRO_LIBS)))) ) \
	    > $(BUILD_ROOT)/$*/logs/equiv_layout.log 2>&1 || { tail -n 20 $(BUILD_ROOT)/$*/logs/equiv_layout.log; exit 1; }
	@( $(call prove_equivalence,$*,$(REAL_BUILD_ROOT)/$*/equiv,$(REAL_BUILD_ROOT)/$*/$(EQUIV_STAGE)_equiv.v,\
	    $(abspath $(call design_files,$*)),$(REAL_BUILD_ROOT)/$*/synth_stages,$($*_CLOCKS),\
	    $($*_BLACKBOXES),$(abspath $(filter $(BUILD_ROOT)/%,$($*_MACRO_LIBS)))) ) \
	    > $(BUILD_ROOT)/$*/logs/equiv.log 2>&1 || { tail -n 20 $(BUILD_ROOT)/$*/logs/equiv.log; exit 1; }
	@echo "$* equivalence of the $(EQUIV_STAGE) netlist: proved"

# CI FLOW CHECK
# The slice through placement, its floorplan and scan targets, and the proof
# that the placed netlist is the RTL.
.PHONY: ci-flow
ci-flow: qt_slice-place
	@env $(call stage_env,qt_slice) STAGE=place $(LAYOUT) scripts/check_slice_layout.tcl \
	    > $(BUILD_ROOT)/qt_slice/logs/check_layout.log 2>&1 || { cat $(BUILD_ROOT)/qt_slice/logs/check_layout.log; exit 1; }
	@grep -h "^layout check" $(BUILD_ROOT)/qt_slice/logs/check_layout.log
	$(MAKE) qt_slice-equiv EQUIV_STAGE=place

# FOUR-STATE CHECK
# qt_top starts from unknown registers; no control output may stay unknown
# once reset has acted, with the clock gates in.
.PHONY: xcheck
xcheck:
	@mkdir -p $(BUILD_ROOT)/xcheck
	@$(SIMULATE) --top qt_xcheck_tb $(sort $(wildcard rtl/*.sv)) $(wildcard tb/models/*.sv) tb/qt_xcheck_tb.sv \
	    > $(BUILD_ROOT)/xcheck/xcheck.log 2>&1 || { tail -n 20 $(BUILD_ROOT)/xcheck/xcheck.log; exit 1; }
	@grep "^xcheck: PASS" $(BUILD_ROOT)/xcheck/xcheck.log

# QUERY RESET BENCH
# The directed bench of qrst_n pulses over queries held in a slice, at the
# qclk phases of its sign-off runs. A run passes on its last BENCH line only,
# because the simulator exits with 0 after a failing bench too.
QUERY_RESET_PHASES := 0 400 800
.PHONY: query-reset
query-reset:
	@mkdir -p $(BUILD_ROOT)/query_reset
	@status=0; \
	for phase in $(QUERY_RESET_PHASES); do \
	    log=$(BUILD_ROOT)/query_reset/phase_$$phase.log; \
	    $(SIMULATE) --top qt_query_reset_tb $(call design_files,qt_top) $(wildcard tb/models/*.sv) \
	        tb/qt_model.sv tests/query/qt_query_reset_tb.sv +qclk_phase_ps=$$phase > $$log 2>&1 || status=1; \
	    grep -h -m 3 "^ERROR" $$log || true; \
	    verdict=$$(grep -h -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	    echo "query reset at qclk phase $$phase ps: $${verdict:-no verdict}"; \
	    [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done; \
	exit $$status

# PARKED STORE OCCUPANCY
# The locked bench with a monitor bound into the expander, over the runs that
# the specification's table of the parked store names, with the RTL's
# assertions on. A run passes only on exit 0, a last verdict of BENCH PASS, no
# ERROR line and a summary line with no overflow and no error, because a crash
# or a bench stopped early leaves no summary.
PARKED_RUNS := workload latency,peak_banks order_full,bind_backlog counters replay_load,replay_full
.PHONY: parked-store
parked-store:
	@mkdir -p $(BUILD_ROOT)/parked_store
	@status=0; \
	for run in $(PARKED_RUNS); do \
	    log=$(BUILD_ROOT)/parked_store/$${run//,/_}.log; \
	    code=0; \
	    $(SIMULATE) --top qt_tb $(call design_files,qt_top) $(wildcard tb/models/*.sv) \
	        tb/qt_model.sv tb/qt_tb.sv tests/parked/qt_parked_monitor.sv +test=$$run > $$log 2>&1 || code=$$?; \
	    grep -h -m 8 "^ERROR" $$log || true; \
	    verdict=$$(grep -h -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	    summary=$$(grep -h "^parked store, run" $$log | tail -n 1); \
	    echo "$${summary:-parked store, run $$run: no summary}; $${verdict:-no verdict}, exit $$code"; \
	    [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	    echo "$$summary" | grep -q "overflows 0, errors 0$$" || status=1; \
	    ! grep -q "^ERROR" $$log || status=1; \
	done; \
	[ $$status -eq 0 ] && echo "parked store: PASS" || echo "parked store: FAIL"; \
	exit $$status

# PARKED STORE FULL
# The directed bench of commands and resets that meet a full parked store,
# each case at each seed, with the RTL's assertions on. A run passes only on
# exit 0, a last verdict of BENCH PASS, no ERROR line and a summary with no
# error, because a crash or a bench stopped early leaves no summary.
PARKED_FULL_CASES := commands reset_full reset_draining qrst_full
PARKED_FULL_SEEDS := 1 2
.PHONY: parked-full
parked-full:
	@mkdir -p $(BUILD_ROOT)/parked_full
	@status=0; \
	for case in $(PARKED_FULL_CASES); do \
	    for seed in $(PARKED_FULL_SEEDS); do \
	        log=$(BUILD_ROOT)/parked_full/$${case}_seed$$seed.log; \
	        code=0; \
	        $(SIMULATE) --top qt_parked_full_tb $(call design_files,qt_top) $(wildcard tb/models/*.sv) \
	            tb/qt_model.sv tests/parked/qt_parked_full_tb.sv +case=$$case +seed=$$seed > $$log 2>&1 || code=$$?; \
	        grep -h -m 8 "^ERROR" $$log || true; \
	        verdict=$$(grep -h -E "^BENCH (PASS|FAIL)" $$log | tail -n 1); \
	        summary=$$(grep -h "^parked full, case" $$log | tail -n 1); \
	        echo "$${summary:-parked full, case $$case, seed $$seed: no summary}; $${verdict:-no verdict}, exit $$code"; \
	        [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || status=1; \
	        echo "$$summary" | grep -q "errors 0$$" || status=1; \
	        ! grep -q "^ERROR" $$log || status=1; \
	    done; \
	done; \
	[ $$status -eq 0 ] && echo "parked store full: PASS" || echo "parked store full: FAIL"; \
	exit $$status

# CI
# Every check that runs on a landing; the last line counts the steps.
.PHONY: ci
ci:
	scripts/ci.sh

# FLAT TIMING
# The top and the four slices timed through their own gates and parasitics,
# one session for each corner, because a session with several corners mixes
# their delays. Every corner runs, and the target fails if any of them fails.
FLAT_CORNERS := slow typical fast
.PHONY: flat-timing
flat-timing: qt_top-eco qt_slice-route
	@mkdir -p $(BUILD_ROOT)/flat
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    env BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner TOP_STAGE=eco \
	        $(LAYOUT) scripts/flat_timing.tcl > $(BUILD_ROOT)/flat/$$corner.log 2>&1 || status=1; \
	    grep -h "^flat timing" $(BUILD_ROOT)/flat/$$corner.log || { status=1; tail -n 5 $(BUILD_ROOT)/flat/$$corner.log; }; \
	done; \
	exit $$status

# LAYOUT TARGETS
# The layout targets that sign-off does not measure, on the routed databases
# of both levels, and each level's clock figures at every corner, one corner
# a session. Every script runs before the verdict.
TARGET_CORNERS := slow typical fast
.PHONY: layout-targets
layout-targets: qt_slice-route qt_slice-abstract qt_top-eco
	@status=0; \
	log=$(BUILD_ROOT)/qt_slice/logs/check_layout_final.log; \
	env $(call stage_env,qt_slice) STAGE=final $(LAYOUT) scripts/check_slice_layout.tcl > $$log 2>&1 || status=1; \
	grep -h "^layout check" $$log || { status=1; tail -n 5 $$log; }; \
	log=$(BUILD_ROOT)/qt_top/logs/check_layout_final.log; \
	env $(call stage_env,qt_top) STAGE=eco PIN_REVISION=B $(LAYOUT) scripts/check_top_layout.tcl > $$log 2>&1 || status=1; \
	grep -h "^layout check" $$log || { status=1; tail -n 5 $$log; }; \
	for level in $(LEVELS); do \
	    for corner in $(TARGET_CORNERS); do \
	        log=$(BUILD_ROOT)/$$level/logs/clock_targets_$$corner.log; \
	        stage=$$( [ $$level = qt_top ] && echo eco || echo final ); \
	        env $(call stage_env,$$level) STAGE=$$stage CORNER=$$corner $(LAYOUT) scripts/clock_targets.tcl > $$log 2>&1 || status=1; \
	        grep -h "^clock target" $$log || { status=1; tail -n 5 $$log; }; \
	    done; \
	done; \
	exit $$status

include flow/qt_top_eco/rules.mk

# SIGN-OFF
# Every level from its sources to GDS, then revision C of the top by ECO on
# the base's database, the sign-off command on each configuration and the
# project's own checks. Every part runs before the verdict.
# RECORD=--record renews runs/signoff.csv. RELEASE=--release applies the
# release bars instead, under which nothing may be open and the record check
# compares each figure with runs/signoff.csv, so the two are never given
# together.
SIGNOFF_JOBS ?= 4
RECORD ?=
RELEASE ?=
.PHONY: signoff
signoff:
	@mkdir -p $(BUILD_ROOT)/signoff
	$(MAKE) qt_slice-gds qt_slice-abstract qt_top-gds
	@status=0; \
	$(MAKE) qt_top_eco-gds || status=1; \
	for level in $(LEVELS) qt_top_eco; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(RECORD) $(RELEASE) --out $(BUILD_ROOT)/signoff/$$level \
	        > $(BUILD_ROOT)/signoff/$$level.log 2>&1 || status=1; \
	    grep -h -E "^(PASS|FAIL|SIGNOFF)" $(BUILD_ROOT)/signoff/$$level.log || status=1; \
	done; \
	$(MAKE) qt_slice-scan qt_top-scan || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) layout-targets || status=1; \
	$(MAKE) qt_top_eco-checks || status=1; \
	exit $$status

include flow/handoff/rules.mk
