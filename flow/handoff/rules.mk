# HAND-OFF VIEWS
# Each revision's views go to build/handoff/REVISION. Revision B is the base
# top and revision C its ECO, and both hold the same frozen slice.
HANDOFF_DIR := $(BUILD_ROOT)/handoff
HANDOFF_CORNERS := slow typical fast

# The abstract keeps the metal as drawn within this strip along the die's
# edges (um), and closes every layer inside it. M9 holds the supply pins and
# nothing else, so it keeps no obstruction.
HANDOFF_EDGE_STRIP := 1.0
HANDOFF_OPEN_LAYERS := M9

revision_b_SOURCE := $(BUILD_ROOT)/qt_top
revision_b_CONSTRAINTS := qt_top
revision_b_TARGET ?= qt_top-gds
revision_c_SOURCE := $(BUILD_ROOT)/qt_top_eco
revision_c_CONSTRAINTS := qt_top_eco
revision_c_TARGET ?= qt_top_eco-gds

handoff_view_files = $(addprefix $(HANDOFF_DIR)/$(1)/,qt_top.lef qt_top_func.sdc qt_top_shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),qt_top_$(corner).lib))
handoff_session = env $(call stage_env,qt_top) SOURCE_DIR=$($(1)_SOURCE) OUT_DIR=$(HANDOFF_DIR)/$(1) \
    REVISION=$(subst revision_,,$(1)) CONSTRAINTS=$($(1)_CONSTRAINTS) EDGE_DETAIL=$(HANDOFF_EDGE_STRIP) \
    VIEW=$(2) $(3) MODE=$(4) $(LAYOUT) flow/handoff/views.tcl
handoff_copy = { cmp -s $(1) $(2) || cp $(1) $(2); }

.PHONY: handoff
handoff: handoff-revision_b handoff-revision_c

# $(1) revision
define handoff_revision
.PHONY: handoff-$(1) handoff-$(1)-views handoff-$(1)-files
handoff-$(1): handoff-$(1)-views handoff-$(1)-files
	@cd $(HANDOFF_DIR)/$(1) && md5sum $$$$(ls | grep -v '^checksums.md5$$$$') > checksums.md5
	@echo "$(1) hand-off: $$$$(ls $(HANDOFF_DIR)/$(1) | wc -l) files in $(HANDOFF_DIR)/$(1)"

# Timing views one session a corner, the physical view with the slow one,
# and each mode's constraints from a session of its own with every corner.
# A missing view voids the stamp.
handoff-$(1)-views: $($(1)_TARGET) qt_slice-abstract
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@for file in $(call handoff_view_files,$(1)); do \
	    [ -s $$$$file ] || rm -f $(HANDOFF_DIR)/$(1)_views.md5; \
	done
	$$(call run_stage,handoff,$(1)_views,\
	    $($(1)_SOURCE)/eco.odb $($(1)_SOURCE)/eco.spef flow/handoff/rules.mk flow/handoff/views.tcl flow/handoff/pin_access.py \
	    flow/common/platform.tcl flow/common/constraints.tcl $(addprefix constraints/$($(1)_CONSTRAINTS)_,func.sdc shift.sdc drivers.sdc) $(SOURCED_OUTSIDE) \
	    $(BUILD_ROOT)/qt_slice/abstract/qt_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_ROOT)/qt_slice/abstract/qt_slice_$(corner).lib),\
	    ( $(call handoff_session,$(1),timing,CORNER=slow,func) && \
	      $(call handoff_session,$(1),timing,CORNER=typical,func) && \
	      $(call handoff_session,$(1),timing,CORNER=fast,func) && \
	      $(call handoff_session,$(1),constraints,CORNERS="$(HANDOFF_CORNERS)",func) && \
	      $(call handoff_session,$(1),constraints,CORNERS="$(HANDOFF_CORNERS)",shift) && \
	      mv $(HANDOFF_DIR)/$(1)/qt_top.lef $(HANDOFF_DIR)/$(1)/qt_top_closed.lef && \
	      python3 flow/handoff/pin_access.py $(HANDOFF_DIR)/$(1)/qt_top_closed.lef $(HANDOFF_DIR)/$(1)/qt_top.lef \
	          $(HANDOFF_EDGE_STRIP) $(HANDOFF_OPEN_LAYERS) && \
	      rm $(HANDOFF_DIR)/$(1)/qt_top_closed.lef ))

# Layout, netlist and parasitics as the flow wrote them, and the pin orders.
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction under the corner's name.
handoff-$(1)-files: $($(1)_TARGET) qt_slice-abstract
	@mkdir -p $(HANDOFF_DIR)/$(1)
	@$(call handoff_copy,$($(1)_SOURCE)/final.gds,$(HANDOFF_DIR)/$(1)/qt_top.gds)
	@$(call handoff_copy,$($(1)_SOURCE)/eco.v,$(HANDOFF_DIR)/$(1)/qt_top.v)
	@$(call handoff_copy,$(BUILD_ROOT)/qt_slice/final.gds,$(HANDOFF_DIR)/$(1)/qt_slice.gds)
	@$(call handoff_copy,$(BUILD_ROOT)/qt_slice/final.v,$(HANDOFF_DIR)/$(1)/qt_slice.v)
	@$(call handoff_copy,$(BUILD_ROOT)/qt_slice/abstract/qt_slice.lef,$(HANDOFF_DIR)/$(1)/qt_slice.lef)
	@for corner in $(HANDOFF_CORNERS); do \
	    $(call handoff_copy,$($(1)_SOURCE)/eco.spef,$(HANDOFF_DIR)/$(1)/qt_top_$$$$corner.spef) && \
	    $(call handoff_copy,$(BUILD_ROOT)/qt_slice/final.spef,$(HANDOFF_DIR)/$(1)/qt_slice_$$$$corner.spef) && \
	    $(call handoff_copy,$(BUILD_ROOT)/qt_slice/abstract/qt_slice_$$$$corner.lib,$(HANDOFF_DIR)/$(1)/qt_slice_$$$$corner.lib) \
	    || exit 1; \
	done
	@python3 flow/handoff/pin_order.py $($(1)_SOURCE)/eco.def $(HANDOFF_DIR)/$(1)/qt_top_pins.csv
	@python3 flow/handoff/pin_order.py $(BUILD_ROOT)/qt_slice/final.def $(HANDOFF_DIR)/$(1)/qt_slice_pins.csv
endef
$(eval $(call handoff_revision,revision_b))
$(eval $(call handoff_revision,revision_c))
