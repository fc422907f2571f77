# Tool invocations, included by the top Makefile

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 8
EQUIVALENCE_THREADS ?= 4

# Versions, hashed into every stage's stamp
TOOL_VERSIONS = $(shell gatesyn --version; laypnr --version; poppy --version; eqcheck --version)

# Synthesis: netlist, stages for equivalence and reports in one folder
SYNTH_SCRIPT := tools/synth.tcl
define synth_run
mkdir -p $(1)
gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(SYNTH_THREADS) $(2) > $(1)/synth.log 2>&1 || (tail -n 20 $(1)/synth.log; exit 1)
grep -E '^(Note: \[FLOW-040\]|Note: \[PROOF-001\])' $(1)/synth.log
endef

# RTL lint: folder, sources, models of kit cells and macros that are trusted
define lint_run
mkdir -p $(1)
gatesyn lint --rules chip --top kalymnos_sou $(addprefix --ours ,$(3)) $(2) > $(1)/lint.log 2>&1 || (cat $(1)/lint.log; exit 1)
echo "lint: clean"
endef

# Equivalence of a netlist with the RTL: synthesis folder, netlist, work folder, [scan]
EQUIVALENCE_SCRIPT := tools/equivalence.sh
define equivalence_run
EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) tools/equivalence.sh $(1) $(2) $(3) $(4)
endef

# Equivalence of a layout netlist with a proved synthesized netlist, register
# by register: synthesis folder, golden netlist, candidate netlist, work folder
EQUIVALENCE_PAIRED_SCRIPT := tools/equivalence_paired.sh
define equivalence_paired_run
EQUIVALENCE_THREADS=$(EQUIVALENCE_THREADS) tools/equivalence_paired.sh $(1) $(2) $(3) $(4)
endef

# One layout stage: script, netlist, results folder, log
define layout_run
mkdir -p $(3)
FLOW_NETLIST=$(2) FLOW_RESULTS=$(3) FLOW_THREADS=$(LAYOUT_THREADS) laypnr -no_init -no_splash -exit -threads $(LAYOUT_THREADS) -log $(4) $(1) > /dev/null || (tail -n 30 $(4); exit 1)
endef

# One session on a routed revision for its hand-off views: script, database,
# level, views folder, log, further environment words
VIEWS_THREADS ?= 4
define views_run
mkdir -p $(4)/logs
VIEWS_DATABASE=$(2) VIEWS_LEVEL=$(3) VIEWS_DIR=$(4) FLOW_THREADS=$(VIEWS_THREADS) $(6) laypnr -no_init -no_splash -exit -threads $(VIEWS_THREADS) -log $(5) $(1) > /dev/null || (tail -n 30 $(5); exit 1)
endef

# A layout check script that prints PASS and FAIL lines: script, results folder, log
# One layout check session as a single command line: script, results folder
layout_check_command = FLOW_RESULTS=$(2) laypnr -no_init -no_splash -exit $(1)

define layout_check
FLOW_RESULTS=$(2) laypnr -no_init -no_splash -exit $(1) > $(3) 2>&1 || (grep -E '^(PASS|FAIL)' $(3); tail -n 5 $(3); exit 1)
grep -E '^(PASS|FAIL)' $(3)
endef

# Rule check of a routed stage, by the router's own checker on its database or
# by OpenROAD's on a DEF: script, database or DEF, results folder
CHECK_THREADS ?= 4
define drc_check_run
mkdir -p $(3)/reports
DRC_CHECKPOINT=$(2) FLOW_RESULTS=$(3) FLOW_THREADS=$(CHECK_THREADS) laypnr -no_init -no_splash -exit -threads $(CHECK_THREADS) -log $(3)/check_drc.log $(1) > /dev/null || (tail -n 30 $(3)/check_drc.log; exit 1)
grep -E '^(Kind|Check):' $(3)/check_drc.log
endef

define open_drc_check_run
mkdir -p $(3)/reports
DRC_CHECKPOINT=$(2) FLOW_RESULTS=$(3) FLOW_THREADS=$(CHECK_THREADS) openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) $(1) > $(3)/check_drc.log 2>&1 || (tail -n 30 $(3)/check_drc.log; exit 1)
grep -E '^(Kind|Check):' $(3)/check_drc.log
endef

# Layout picture through KLayout's Python module: GDS, picture, log
define picture_run
$(or $(PYTHON_EXE),python3) scripts/layout_picture.py --gds $(1) --out $(2) > $(3) 2>&1 || (cat $(3); exit 1)
tail -n 1 $(3)
endef

# Four-state simulation: file list, top, log
define simulation_run
poppy sim -f $(1) --top $(2) $(3) > $(4) 2>&1 || (tail -n 30 $(4); exit 1)
endef

# Four-state run of the testbench beside more tops: files, tops, plusargs
define four_state_run
poppy sim -f tb/files.f $(1) --top tb_kalymnos_sou $(addprefix --top ,$(2)) $(3) --seed 1
endef

# Four-state gate-level run for the scan shift: sources and the top follow
scan_shift_simulator = poppy sim -nospecify --threads 4 --timescale 1ns/1ps
