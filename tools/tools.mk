# Command lines of synthesis (gatesyn), layout (laypnr), simulation (poppy) and equivalence (eqcheck).
# The Makefile and the level includes call only the variables and functions below.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 8
export PLATFORM_DIR

# Liberty at SS as equivalence reads it: the libraries of synthesis (LVT first for the units, SLVT, the RVT
# buffers that the constraints name as drivers), then the RVT sequential cells, among them the clock gate
# that the top's leaf trim may choose, and the macros last.
SS_LIBS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_*.lib.gz) \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_*.lib.gz) \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib.gz) \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib.gz) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_*.lib.gz) \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_*.lib.gz) \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_*.lib.gz) \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_*.lib.gz) \
          $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib.gz) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
          $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeregfile_64x64.lib

# Synthesis reads its settings from the environment: SYNTH_TOP, SYNTH_OUT, SYNTH_SDC, SYNTH_SOURCES, and
# optionally SYNTH_BLACKBOXES, SYNTH_EXTRA_LIBS and SYNTH_THREADS, with LIB_DIR. It writes SYNTH_OUT/synth.v,
# the stages and hints for equivalence, cells.txt, area.txt and timing.txt.
SYNTH_RUN = gatesyn tools/synth.tcl

# $(call synthesize,TOP,OUT,SDC,SOURCES[,BLACKBOXES[,EXTRA_LIBS]])
synthesize = mkdir -p $(2) && env SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_SOURCES='$(4)' \
    SYNTH_BLACKBOXES='$(5)' SYNTH_EXTRA_LIBS='$(6)' SYNTH_THREADS=$(THREADS) LIB_DIR=$(LIB_DIR) \
    $(SYNTH_RUN) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }

# Layout: $(PNR_RUN) SCRIPT runs one stage script in a session of its own.
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)

# Options of the layout tool beyond OpenROAD's, which the bank's stages take from the environment with
# the values they give: the default fanout limit of repair, the bound on the clock tree's skew, a tree of
# buffers without inverters, and hold repair that leaves alone the ends that already meet the margin.
export PNR_DEFAULT_FANOUT = -default_max_fanout
export PNR_TREE_SKEW = -max_skew
export PNR_TREE_BUFFERS = -no_inverters
export PNR_HOLD_MISSED = -hold_missed_only

# Commands of the layout tool that the level flows call by name (PNR_HOOKS)
LAYOUT_HOOKS := tools/layout_hooks.tcl

# Simulation
# $(SIMULATE) FILES.f TOP [gates] [plusargs] runs a file list in four states; tools/simulate.sh holds its options.
SIMULATE = sh tools/simulate.sh
VERILATE = poppy verilate

# Equivalence of a netlist with the RTL:
#   $(call equivalence,TOP,DIR,NETLIST,HINTS,SOURCES,REMOVED_PORTS,CONSTANTS[,CLOCKS])
# DIR must be a real folder, not reached through a link, and the inputs go one folder below it. CONSTANTS
# is a YAML map such as {scan_en: 0}. CLOCKS defaults to clk. With several clocks the checker's guard
# against new pulses on clocks is off (control_rule: off), so crossings are left to their own check. The keys that synthesis names in its hints (clock_gates: as_enables,
# where it added clock gates) join the job. Where the reference holds x (a read past the end of an array,
# say), any value of the netlist passes there (golden_x: dont_care), and the verdict line says so.
EQ_BUDGET_S ?= 1800
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
    gatesyn ref --top $(1) $(addprefix --lib ,$(SS_LIBS)) $(addprefix --remove-port ,$(6)) \
        -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(5) > $(2)/ref.log 2>&1 && \
    python3 tools/netlist_without_ports.py $(3) $(2)/in/netlist.v $(6) && \
    cp -r $(4) $(2)/in/hints && \
    { echo "input_paths:"; \
      echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
      echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS)))]"; \
      echo "mode: replace"; \
      if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; \
      then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
      echo "coarse_cells: true"; \
      echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(or $(8),clk)))]"; \
      $(if $(word 2,$(8)),echo "control_rule: off";) \
      echo "constants: $(7)"; \
      echo "hints: ['in/hints']"; \
      echo "report_json: 'report.json'"; \
      echo "log_file: 'eqcheck.log'"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: $(EQ_BUDGET_S)"; \
      sed -n 's/^$(hash) the job needs //p' $(4)/hints.lec; } > $(2)/job.yaml || exit 1; \
    status=0; cd $(2) && { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; }; \
    tail -20 run.log; \
    if [ $$status -ne 0 ]; then echo "equivalence: FAILED (exit $$status)"; exit 1; fi; \
    echo "equivalence: PASS"

# $(call equivalence_difference,DIR): the first point where a failed check's report shows the designs apart, and
# the cycle of its witness. It fails unless the checker ended with exit 1 and a difference, since exit 2 (no
# answer) or a crash also fails the check.
equivalence_difference = python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
    found = report["comparison"]["differences"] if report["exit_code"] == 1 else []; \
    found or sys.exit("no difference in " + sys.argv[1]); \
    print(found[0]["golden"], "in cycle", found[0]["frames"])' $(1)/report.json

hash := \#
empty :=
space := $(empty) $(empty)
comma := ,

# Equivalence of two netlists of one level, register by register, such as an ECO's netlist with the
# routed netlist that it started from:
#   $(call equivalence_netlists,TOP,DIR,GOLDEN,CANDIDATE[,CLOCKS[,EXTRA_LIBS]])
# DIR must be a real folder, and the netlists are copied one folder below it. Hardened blocks are compared
# at their pins through EXTRA_LIBS. With several clocks the guard against new clock pulses is off, as above.
equivalence_netlists = rm -rf $(2) && mkdir -p $(2)/in && cp $(3) $(2)/in/golden.v && cp $(4) $(2)/in/candidate.v && \
    { echo "input_paths: ['in/golden.v', 'in/candidate.v']"; \
      echo "verilog_design1_top: '$(1)'"; \
      echo "verilog_design2_top: '$(1)'"; \
      echo "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(SS_LIBS) $(abspath $(6))))]"; \
      echo "registers: paired"; \
      echo "clock: [$(subst $(space),$(comma)$(space),$(strip $(or $(5),clk)))]"; \
      $(if $(word 2,$(5)),echo "control_rule: off";) \
      echo "report_json: 'report.json'"; \
      echo "log_file: 'eqcheck.log'"; \
      echo "threads: $(THREADS)"; \
      echo "budget_wall_s: $(EQ_BUDGET_S)"; } > $(2)/job.yaml || exit 1; \
    status=0; cd $(2) && { eqcheck --config job.yaml > run.log 2>&1 || status=$$?; }; \
    tail -20 run.log; \
    if [ $$status -ne 0 ]; then echo "equivalence: FAILED (exit $$status)"; exit 1; fi; \
    echo "equivalence: PASS"
