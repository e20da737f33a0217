# Commands of the team's tools. The Makefile names only the variables below.

THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# SYNTHESIS
# The script reads LEVEL, BUILD_DIR, THREADS, PLATFORM_DIR, RTL_FILES,
# SDC_FILES, BLACKBOXES and MACRO_LIBS from the environment.
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn $(SYNTH_SCRIPT)

# LAYOUT
# A stage script runs alone in one session, with its parameters in the
# environment.
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit

# SIMULATION
# Netlists run on the kit's cell models without their timing checks, and
# those models carry no timescale of their own.
SIMULATE = poppy sim
SIMULATE_GATES = poppy sim -nospecify --timescale 1ns/1ps

# EQUIVALENCE
# The checker refuses paths through symbolic links and inputs in its own
# folder, so it runs in the real build folder with its inputs one level down.
# The reference is the RTL without the scan outputs, which the RTL ties low and
# the chains drive. With several clocks the control rule is off, because the
# checker cannot judge crossings; sign-off's crossing check covers them.
# Where the reference's findings name an x, it is taken as don't care, because
# under golden_x free the netlist has to match every value of the x and the
# top's search ends with no answer.
# $(1) level, $(2) real folder of the check, $(3) netlist under test,
# $(4) RTL files, $(5) folder of the synthesis stages, $(6) clocks,
# $(7) hardened blocks, $(8) their Liberty views.
EQUIV_LIBS = $(foreach vt,LVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_2048x39.lib
EQUIV_BUDGET_S ?= 1800

prove_equivalence = \
    rm -rf $(2)/ref $(2)/stages $(2)/net $(2)/report.json && \
    mkdir -p $(2)/ref $(2)/net && \
    gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBS) $(8)) $(addprefix --blackbox ,$(7)) --remove-port scan_out \
        --findings $(2)/ref/findings.txt -o $(2)/ref/ref.v $(4) && \
    cp -r $(5) $(2)/stages && \
    cp $(3) $(2)/net/netlist.v && \
    { echo "input_paths:"; \
      echo "  - ['ref/ref.v', 'ref/ref.v.boxes']"; \
      echo "  - ['net/netlist.v', 'ref/ref.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(call quoted_list,$(EQUIV_LIBS) $(8))]"; \
      echo "mode: replace"; \
      echo "golden_x: $$(grep -q -E '^(x|undriven|full_case|parallel_case) ' $(2)/ref/findings.txt && echo dont_care || echo free)"; \
      echo "coarse_cells: true"; \
      echo "clock: [$(call quoted_list,$(6))]"; \
      $(if $(word 2,$(6)),echo "control_rule: off";) \
      echo "constants: {scan_en: 0}"; \
      echo "hints: ['stages']"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
      echo "report_json: 'report.json'"; \
      echo "log_file: 'equivalence.log'"; } > $(2)/job.yaml && \
    cd $(2) && eqcheck --config job.yaml

# The synthesized netlist against the netlist under test, register by
# register. Layout keeps every register's name, so a fault that the layout
# brings in ends here with exit 1 and the gate named, where the proof from the
# RTL at the top can only give no answer. The scan outputs go from a copy of
# the synthesized netlist, as from the reference. The control rule is off at
# every level, because it refuses the scan chains, which give each flop a
# reader that the synthesized netlist lacks. The proof from the RTL still
# applies the rule where there is one clock.
# $(1) level, $(2) real folder of the check, $(3) synthesized netlist,
# $(4) netlist under test, $(5) clocks, $(6) Liberty views of hardened blocks.
match_netlists = \
    rm -rf $(2) && mkdir -p $(2)/golden $(2)/net && \
    sed -e '/^module /,/);/s/, scan_out);/);/' -e 's/^\( *\)output \(.*\)scan_out;/\1wire \2scan_out;/' \
        $(3) > $(2)/golden/synth.v && \
    cp $(4) $(2)/net/netlist.v && \
    { echo "input_paths: ['golden/synth.v', 'net/netlist.v']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(call quoted_list,$(EQUIV_LIBS) $(6))]"; \
      echo "registers: paired"; \
      echo "coarse_cells: false"; \
      echo "clock: [$(call quoted_list,$(5))]"; \
      echo "control_rule: off"; \
      echo "constants: {scan_en: 0}"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
      echo "report_json: 'report.json'"; \
      echo "log_file: 'equivalence.log'"; } > $(2)/job.yaml && \
    cd $(2) && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
