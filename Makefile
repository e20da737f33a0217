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
# stamp, whatever the dates of the files. A stage that fails leaves no stamp.
# $(1) level, $(2) stage, $(3) input files, $(4) command
define run_stage
	@mkdir -p $(BUILD_ROOT)/$(1)/logs $(BUILD_ROOT)/$(1)/reports
	@sum=$$(md5sum $(3) | md5sum | cut -c1-32); \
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
flow_inputs = $(wildcard flow/common/*.tcl) flow/$(1)/config.tcl $(wildcard constraints/$(1)_*.sdc)

# SYNTHESIS
SYNTH_TARGETS := $(addsuffix -synth,$(LEVELS))
.PHONY: $(SYNTH_TARGETS)
$(SYNTH_TARGETS): %-synth:
	$(call run_stage,$*,synth,\
	    $(call design_files,$*) $(call mode_constraints,$*) $(SYNTH_SCRIPT) tools/tools.mk $($*_MACRO_LIBS),\
	    env $(call stage_env,$*) RTL_FILES="$(call design_files,$*)" SDC_FILES="$(call mode_constraints,$*)" \
	        BLACKBOXES="$($*_BLACKBOXES)" MACRO_LIBS="$($*_MACRO_LIBS)" $(SYNTHESIZE))

# The top times each slice by the slice's own slow view.
qt_top-synth: qt_slice-abstract

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own .odb and
# .def into build/LEVEL. The top's stages live in flow/qt_top.
define layout_stage
.PHONY: $(addsuffix -$(1),$(LEVELS))
$(addsuffix -$(1),$(LEVELS)): %-$(1): %-$(2)
	$$(call run_stage,$$*,$(1),\
	    $(BUILD_ROOT)/$$*/$(2).md5 flow/$$*/$(1).tcl $$(call flow_inputs,$$*),\
	    env $$(call stage_env,$$*) $$(LAYOUT) flow/$$*/$(1).tcl)
endef
$(eval $(call layout_stage,floorplan,synth))
$(eval $(call layout_stage,pdn,floorplan))
$(eval $(call layout_stage,place,pdn))

# SLICE VIEWS
# One session for each corner, because a session with several corners writes
# the slow clock-to-output into every view.
ABSTRACT_STAGE ?= place
ABSTRACT_TARGETS := $(addprefix qt_slice-abstract-,slow typical fast)
.PHONY: qt_slice-abstract $(ABSTRACT_TARGETS)
qt_slice-abstract: $(ABSTRACT_TARGETS)
$(ABSTRACT_TARGETS): qt_slice-abstract-%: qt_slice-$(ABSTRACT_STAGE)
	$(call run_stage,qt_slice,abstract_$*,\
	    $(BUILD_ROOT)/qt_slice/$(ABSTRACT_STAGE).md5 flow/qt_slice/abstract.tcl $(call flow_inputs,qt_slice),\
	    env $(call stage_env,qt_slice) STAGE=$(ABSTRACT_STAGE) CORNER=$* NO_DRIVERS=1 \
	        $(LAYOUT) flow/qt_slice/abstract.tcl)

# EQUIVALENCE
# The last netlist of a level's flow against its RTL, with scan held off.
EQUIV_STAGE ?= place
EQUIV_TARGETS := $(addsuffix -equiv,$(LEVELS))
.PHONY: $(EQUIV_TARGETS)
$(EQUIV_TARGETS): %-equiv: %-$(EQUIV_STAGE)
	@echo "$* equivalence of the $(EQUIV_STAGE) netlist: log in $(BUILD_ROOT)/$*/logs/equiv.log"
	@env $(call stage_env,$*) STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(BUILD_ROOT)/$*/$(EQUIV_STAGE)_equiv.v \
	    $(LAYOUT) flow/common/equiv_netlist.tcl > $(BUILD_ROOT)/$*/logs/equiv_netlist.log 2>&1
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
