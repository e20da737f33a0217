# REVISION C
# The ECO's sessions run on four threads. The base's stages, when these
# targets build them, keep their own count.
ECO_DIR = $(BUILD_ROOT)/qt_top_eco
ECO_TARGETS := qt_top_eco-eco qt_top_eco-gds qt_top_eco-equiv qt_top_eco-registers \
    qt_top_eco-flat-timing qt_top_eco-layout-targets qt_top_eco-scan qt_top_eco-checks
.PHONY: $(ECO_TARGETS)
$(ECO_TARGETS): private THREADS = 4
eco_env = $(call stage_env,qt_top) BUILD_DIR=$(ECO_DIR) BASE_DIR=$(BUILD_ROOT)/qt_top
eco_revision_step = env $(eco_env) ECO_STEP=$(1) $(2) $(LAYOUT) flow/qt_top_eco/eco.tcl

# ECO STAGE
# The late port paths are measured at the slow and the fast corner alone, the
# edit loads both corners for its repairs, and each report takes one corner.
qt_top_eco-eco: qt_top-eco
	$(call run_stage,qt_top_eco,eco,\
	    $(BUILD_ROOT)/qt_top/eco.md5 flow/qt_top_eco/eco.tcl flow/qt_top/config.tcl $(TOP_VIEWS) \
	        $(wildcard flow/common/*.tcl) $(wildcard constraints/qt_top_eco_*.sdc) $(SOURCED_OUTSIDE),\
	    ( $(call eco_revision_step,slow,CORNER=slow) && $(call eco_revision_step,fast,CORNER=fast) && \
	      $(call eco_revision_step,edit,CORNERS="slow fast") && $(call eco_revision_step,report,CORNER=slow) && \
	      $(call eco_revision_step,report,CORNER=typical) && $(call eco_revision_step,report,CORNER=fast) ))

qt_top_eco-gds: qt_top_eco-eco qt_slice-gds
	$(call run_stage,qt_top_eco,gds,\
	    $(ECO_DIR)/eco.md5 $(BUILD_ROOT)/qt_slice/gds.md5 scripts/stream_gds.py,\
	    klayout -zz -r scripts/stream_gds.py -rd platform=$(PLATFORM_DIR) -rd top=qt_top \
	        -rd def_file=$(ECO_DIR)/eco.def -rd out_file=$(ECO_DIR)/final.gds \
	        -rd lefs="$(TOP_LEFS)" -rd gds="$(CELL_GDS) $(BUILD_ROOT)/qt_slice/final.gds")

# EQUIVALENCE
# The revised netlist against the base's synthesized netlist register by
# register, then against the frozen RTL with the base's synthesis stages as
# hints.
qt_top_eco-equiv: qt_top_eco-eco
	@echo "qt_top_eco equivalence of the revised netlist: log in $(ECO_DIR)/logs/equiv.log"
	@env $(eco_env) STAGE=eco EQUIV_NETLIST=$(ECO_DIR)/eco_equiv.v \
	    $(LAYOUT) flow/common/equiv_netlist.tcl > $(ECO_DIR)/logs/equiv_netlist.log 2>&1
	@( $(call match_netlists,qt_top,$(REAL_BUILD_ROOT)/qt_top_eco/equiv_layout,$(REAL_BUILD_ROOT)/qt_top/synth.v,\
	    $(REAL_BUILD_ROOT)/qt_top_eco/eco_equiv.v,$(qt_top_CLOCKS),$(abspath $(filter $(BUILD_ROOT)/%,$(qt_top_MACRO_LIBS)))) ) \
	    > $(ECO_DIR)/logs/equiv_layout.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/equiv_layout.log; exit 1; }
	@( $(call prove_equivalence,qt_top,$(REAL_BUILD_ROOT)/qt_top_eco/equiv,$(REAL_BUILD_ROOT)/qt_top_eco/eco_equiv.v,\
	    $(abspath $(call design_files,qt_top)),$(REAL_BUILD_ROOT)/qt_top/synth_stages,$(qt_top_CLOCKS),\
	    $(qt_top_BLACKBOXES),$(abspath $(filter $(BUILD_ROOT)/%,$(qt_top_MACRO_LIBS)))) ) \
	    > $(ECO_DIR)/logs/equiv.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/equiv.log; exit 1; }
	@echo "qt_top_eco equivalence of the revised netlist: proved"

# REGISTER LOCATIONS
# Sign-off's frozen check does not compare where registers stand.
qt_top_eco-registers: qt_top_eco-eco
	@python3 scripts/register_locations.py $(BUILD_ROOT)/qt_top/eco.def $(ECO_DIR)/eco.def \
	    > $(ECO_DIR)/logs/registers.log 2>&1 || { head -n 20 $(ECO_DIR)/logs/registers.log; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/registers.log

# FLAT TIMING AND LAYOUT TARGETS
# The same scripts as for the base, on the revised database and its
# constraints.
qt_top_eco-flat-timing: qt_top_eco-eco qt_slice-route
	@mkdir -p $(ECO_DIR)/flat
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	    env BUILD_ROOT=$(BUILD_ROOT) PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner TOP_DIR=$(ECO_DIR) TOP_STAGE=eco \
	        CONSTRAINT_LEVEL=qt_top_eco FLAT_DIR=$(ECO_DIR)/flat \
	        $(LAYOUT) scripts/flat_timing.tcl > $(ECO_DIR)/flat/$$corner.log 2>&1 || status=1; \
	    grep -h "^flat timing" $(ECO_DIR)/flat/$$corner.log || { status=1; tail -n 5 $(ECO_DIR)/flat/$$corner.log; }; \
	done; \
	exit $$status

qt_top_eco-layout-targets: qt_top_eco-eco qt_slice-abstract
	@status=0; \
	log=$(ECO_DIR)/logs/check_layout.log; \
	env $(eco_env) STAGE=eco PIN_REVISION=C $(LAYOUT) scripts/check_top_layout.tcl > $$log 2>&1 || status=1; \
	grep -h "^layout check" $$log || { status=1; tail -n 5 $$log; }; \
	for corner in $(TARGET_CORNERS); do \
	    log=$(ECO_DIR)/logs/clock_targets_$$corner.log; \
	    env $(eco_env) STAGE=eco CORNER=$$corner CONSTRAINT_LEVEL=qt_top_eco \
	        $(LAYOUT) scripts/clock_targets.tcl > $$log 2>&1 || status=1; \
	    grep -h "^clock target" $$log || { status=1; tail -n 5 $$log; }; \
	done; \
	exit $$status

# SCAN SHIFT
# The ECO leaves the chains as the base stitched them, so their lengths come
# from the base's report.
ECO_SCAN_DIR = $(ECO_DIR)/scan_shift
qt_top_eco-scan: qt_slice-scan qt_top_eco-eco
	@mkdir -p $(ECO_SCAN_DIR)
	@slice=$$(sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/\1 \2/p' $(BUILD_ROOT)/qt_slice/reports/scan_chains.txt); \
	lengths=$$(for chain in 0 1 2 3 4 5 6 7; do \
	    echo "$$slice" | awk -v chain=$$chain '$$1 == chain % 2 {print "+length" chain "=" $$2}'; done; \
	    sed -n 's/^chain \([0-9]*\): \([0-9]*\) flops.*/+length\1=\2/p' $(BUILD_ROOT)/qt_top/reports/scan_chains.txt); \
	$(SIMULATE_GATES) --top qt_top_scan_tb $(SCAN_DIR)/cells_L.v $(SCAN_DIR)/cells_SL.v tb/models/fakeram_256x128.sv \
	    tb/models/fakeram7_2048x39.sv $(BUILD_ROOT)/qt_slice/final.v $(ECO_DIR)/eco.v \
	    tests/scan/scan_shift_check.sv tests/scan/qt_top_scan_tb.sv $$lengths > $(ECO_SCAN_DIR)/scan.log 2>&1 \
	    || { grep -m 12 "scan shift\|rror" $(ECO_SCAN_DIR)/scan.log; echo "qt_top_eco scan shift: failed, log in $(ECO_SCAN_DIR)/scan.log"; exit 1; }
	@grep "^scan shift" $(ECO_SCAN_DIR)/scan.log

# The project's own checks of revision C. Every one runs before the verdict.
qt_top_eco-checks:
	@status=0; \
	for check in registers equiv flat-timing layout-targets scan; do \
	    $(MAKE) qt_top_eco-$$check || status=1; \
	done; \
	exit $$status
