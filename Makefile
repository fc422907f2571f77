# Kalymnos-SOU build
#
# Every stage writes its checkpoint under build/ and runs again only when the
# content of its inputs changes. The tools and their options are in tools/.

include tools/flow.mk

BUILD := build
SYNTH := $(BUILD)/synth
FLOW := $(BUILD)/flow
SIGNOFF_CONFIG := signoff/kalymnos_sou.toml
# Cores for the whole sign-off run, one job each; a timing job of this design
# takes two to four gigabytes, so more jobs need more memory
SIGNOFF_JOBS ?= 4
# Further options of the whole run, such as --record, which writes the run's
# figures to runs/signoff.csv for later runs to be compared with
SIGNOFF_ARGS ?=
# The next stepping's sign-off takes the same arguments unless given its own,
# so that one level can be recorded while the other is compared with its record
ECO_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
NETLIST := $(SYNTH)/kalymnos_sou.v
RTL_FILES = $(shell sed -e 's/#.*//' -e 's|//.*||' rtl/files.f)
SDC_FILES := $(wildcard constraints/*.sdc)

.DELETE_ON_ERROR:
.PHONY: eco-source eco-bench eco-bench-ci eco-trace eco-synth eco-equivalence eco-faults
.PHONY: eco-four-state views reports views-kalymnos_sou views-kalymnos_sou_eco reports-kalymnos_sou reports-kalymnos_sou_eco views-eco-database spef-compare spef-compare-selftest
.PHONY: all synth floorplan pdn place cts route finish equivalence equivalence-selftest equivalence-placed check-floorplan check-floorplan-selftest check-drc check-drc-open vt-share vt-share-selftest scan-shift scan-shift-selftest four-state four-state-selftest stall-flush stall-idle-flush lint bench early early-synth model ci signoff picture clean FORCE
.PHONY: eco eco-patch eco-layout-equivalence eco-scan-shift eco-timing

all: place

# Write a stamp holding the sha256 of the files and words given, and touch it
# only when that content changes, so that make reruns a stage on content alone.
# Each call writes a file of its own first, because CI runs several make calls
# at once on the same stamps.
define content_stamp
@mkdir -p $(dir $(1))
@new=$$(mktemp $(1).XXXXXX) && { sha256sum $(2); echo "$(3)"; } > $$new && \
  if cmp -s $$new $(1); then rm $$new; else chmod 644 $$new && mv $$new $(1); fi
endef

# Synthesis
synth: $(NETLIST)

$(SYNTH)/inputs.sha256: FORCE
	$(call content_stamp,$@,rtl/files.f $(RTL_FILES) $(SDC_FILES) $(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(NETLIST): $(SYNTH)/inputs.sha256
	$(call synth_run,$(SYNTH),rtl/files.f)
	python3 scripts/cell_counts.py $@ > $(SYNTH)/cell_counts.txt
	@head -n 2 $(SYNTH)/cell_counts.txt

# Equivalence of the synthesized netlist with the RTL
equivalence: $(BUILD)/equivalence/synth/pass

$(BUILD)/equivalence/synth.sha256: FORCE $(NETLIST)
	$(call content_stamp,$@,$(NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPT),$(TOOL_VERSIONS))

$(BUILD)/equivalence/synth/pass: $(BUILD)/equivalence/synth.sha256 $(NETLIST)
	$(call equivalence_run,$(SYNTH),$(NETLIST),$(BUILD)/equivalence/synth)
	@touch $@

# Show that the equivalence job fails on a netlist with one gate swapped
equivalence-selftest: $(NETLIST)
	@mkdir -p $(BUILD)/equivalence/swapped
	python3 tests/cases/equivalence/swap_gate.py $(NETLIST) $(BUILD)/equivalence/swapped/kalymnos_sou.v
	@if $(call equivalence_run,$(SYNTH),$(BUILD)/equivalence/swapped/kalymnos_sou.v,$(BUILD)/equivalence/swapped/work); then \
	  echo "equivalence-selftest: FAIL, a swapped gate passed"; exit 1; \
	else \
	  echo "equivalence-selftest: PASS, the swapped gate was found"; \
	fi

# Layout stages, each from the checkpoint of the one before
floorplan_checkpoint := $(FLOW)/1_floorplan.odb
floorplan_input := $(NETLIST)
pdn_checkpoint := $(FLOW)/2_pdn.odb
pdn_input := $(floorplan_checkpoint)
place_checkpoint := $(FLOW)/3_place.odb
place_input := $(pdn_checkpoint)
cts_checkpoint := $(FLOW)/4_cts.odb
cts_input := $(place_checkpoint)
route_checkpoint := $(FLOW)/5_route.odb
route_input := $(cts_checkpoint)
finish_checkpoint := $(FLOW)/6_final.odb
clock_eco_checkpoint := $(FLOW)/5_2_clock_eco.odb
clock_eco_input := $(route_checkpoint)
finish_input := $(clock_eco_checkpoint)

# Flow files that a stage script sources, besides the script itself
stage_files = flow/$(1).tcl $(filter-out flow/$(1).tcl,$(wildcard $(addprefix flow/,$(shell grep -o '[a-z_]*\.tcl' flow/$(1).tcl 2>/dev/null))))

define layout_stage
$(1): $$($(1)_checkpoint)

$(FLOW)/$(1).sha256: FORCE $$($(1)_input)
	$$(call content_stamp,$$@,$$(call stage_files,$(1)) $$($(1)_input) $(SDC_FILES),$$(TOOL_VERSIONS) $$(LAYOUT_THREADS))

$$($(1)_checkpoint): $(FLOW)/$(1).sha256 $$($(1)_input)
	$$(call layout_run,flow/$(1).tcl,$(NETLIST),$(FLOW),$(FLOW)/$(1).log)
endef

$(foreach stage,floorplan pdn place cts route clock_eco finish,$(eval $(call layout_stage,$(stage))))

# Equivalence of the placed netlist, with its scan chains, with the RTL
PLACED_NETLIST := $(FLOW)/3_place.v

equivalence-placed: $(BUILD)/equivalence/placed/pass

$(BUILD)/equivalence/placed.sha256: FORCE $(PLACED_NETLIST)
	$(call content_stamp,$@,$(PLACED_NETLIST) $(RTL_FILES) $(EQUIVALENCE_SCRIPT),$(TOOL_VERSIONS))

$(BUILD)/equivalence/placed/pass: $(BUILD)/equivalence/placed.sha256 $(PLACED_NETLIST)
	$(call equivalence_run,$(SYNTH),$(PLACED_NETLIST),$(BUILD)/equivalence/placed,scan)
	@touch $@

$(PLACED_NETLIST) $(FLOW)/3_place.def: $(place_checkpoint)

# Placed design against the floorplan and scan targets
check-floorplan: $(FLOW)/3_place.def
	$(call layout_check,flow/check_floorplan.tcl,$(FLOW),$(FLOW)/check_floorplan.log)

# Show that the check fails on settings that let signals onto M8
check-floorplan-selftest: $(FLOW)/3_place.def
	@if CHECK_CONFIG=tests/cases/check_floorplan_wrong_layer.tcl $(call layout_check_command,flow/check_floorplan.tcl,$(FLOW)) > $(FLOW)/check_floorplan_selftest.log 2>&1; then \
	  echo "check-floorplan-selftest: FAIL, the wrong layer setting passed"; exit 1; \
	else \
	  echo "check-floorplan-selftest: PASS, the wrong layer setting was refused"; \
	fi

# SLVT share of the cells, at most 32% by the specification
VT_NETLIST ?= $(FLOW)/3_place.v
vt-share: $(VT_NETLIST)
	python3 scripts/vt_share.py $(VT_NETLIST) 32

# Show that the share check fails on a netlist over the limit
vt-share-selftest:
	@if python3 scripts/vt_share.py tests/cases/vt_share/over_limit.v 32; then \
	  echo "vt-share-selftest: FAIL, a netlist over the limit passed"; exit 1; \
	else \
	  echo "vt-share-selftest: PASS, the netlist over the limit was refused"; \
	fi

# Scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= $(FLOW)/3_place.v
SCAN_CHAINS ?= $(FLOW)/3_place.scan
SCAN_WORK ?= $(BUILD)/scan/shift

$(FLOW)/3_place.scan: $(place_checkpoint)

$(FLOW)/6_final.v $(FLOW)/6_final.def $(FLOW)/6_final.gds: $(finish_checkpoint)

scan-shift: $(SCAN_NETLIST) $(SCAN_CHAINS)
	SCAN_SIMULATOR="$(scan_shift_simulator)" scripts/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_WORK)

# Show that the shift fails on a scan file with two neighbouring flops swapped,
# and on a netlist with one scan link cut
scan_shift_case = \
  if SCAN_SIMULATOR="$(scan_shift_simulator)" scripts/scan_shift.sh $(1) $(2) $(BUILD)/scan/$(3) > $(BUILD)/scan/$(3).log 2>&1; then \
    echo "scan-shift-selftest: FAIL, the $(3) case passed"; exit 1; \
  elif grep -q '^scan_shift: chain *$(4) .* FAIL' $(BUILD)/scan/$(3).log && grep -q '^scan_shift: 15 passed, 1 failed$$' $(BUILD)/scan/$(3).log; then \
    grep -E '^scan_shift: (chain *$(4) |[0-9]+ passed)' $(BUILD)/scan/$(3).log; \
    echo "scan-shift-selftest: PASS, chain $(4) failed in the $(3) case"; \
  else \
    tail -n 20 $(BUILD)/scan/$(3).log; echo "scan-shift-selftest: FAIL, the $(3) case did not fail on chain $(4) alone"; exit 1; \
  fi

scan-shift-selftest: $(SCAN_NETLIST) $(SCAN_CHAINS)
	@mkdir -p $(BUILD)/scan/swapped $(BUILD)/scan/cut
	python3 tests/cases/scan/swap_stages.py $(SCAN_CHAINS) $(BUILD)/scan/swapped/chains.scan 3 100
	@$(call scan_shift_case,$(SCAN_NETLIST),$(BUILD)/scan/swapped/chains.scan,swapped,3)
	python3 tests/cases/scan/cut_link.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(BUILD)/scan/cut/netlist.v 5 500
	@$(call scan_shift_case,$(BUILD)/scan/cut/netlist.v,$(SCAN_CHAINS),cut,5)

# Four-state runs of the testbench: no control output unknown after reset
FOUR_STATE := $(BUILD)/four_state
FOUR_STATE_RUNS ?= smoke core_reset fabric_reset

four-state:
	@mkdir -p $(FOUR_STATE)
	@for run in $(FOUR_STATE_RUNS); do \
	  echo "four-state: run $$run"; \
	  $(call four_state_run,tests/four_state/four_state_monitor.sv,four_state_monitor,+test=$$run) > $(FOUR_STATE)/$$run.log 2>&1; \
	  status=$$?; \
	  grep -E '^(four_state|BENCH)' $(FOUR_STATE)/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^four_state: PASS$$' $(FOUR_STATE)/$$run.log; then \
	    tail -n 20 $(FOUR_STATE)/$$run.log; echo "four-state: $$run failed"; exit 1; \
	  fi; \
	done

# The same four-state runs on the next stepping's RTL, in its patched copy
eco-four-state: eco-source
	@mkdir -p $(ECO)/four_state
	@for run in $(FOUR_STATE_RUNS); do \
	  echo "eco-four-state: run $$run"; \
	  (cd $(ECO_SOURCE) && $(call four_state_run,$(CURDIR)/tests/four_state/four_state_monitor.sv,four_state_monitor,+test=$$run)) > $(ECO)/four_state/$$run.log 2>&1; \
	  status=$$?; \
	  grep -E '^(four_state|BENCH)' $(ECO)/four_state/$$run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^four_state: PASS$$' $(ECO)/four_state/$$run.log; then \
	    tail -n 20 $(ECO)/four_state/$$run.log; echo "eco-four-state: $$run failed"; exit 1; \
	  fi; \
	done

# Show that the run fails when the west hold output is left undriven
four-state-selftest:
	@mkdir -p $(FOUR_STATE)
	@if $(call four_state_run,tests/four_state/four_state_monitor.sv tests/cases/four_state/undriven_hold.sv,four_state_monitor four_state_undriven,+test=smoke) > $(FOUR_STATE)/undriven.log 2>&1; then \
	  echo "four-state-selftest: FAIL, the undriven output passed"; exit 1; \
	elif grep -q '^four_state: prodw_hold is z' $(FOUR_STATE)/undriven.log; then \
	  grep -E '^four_state: [0-9]+ core' $(FOUR_STATE)/undriven.log; \
	  echo "four-state-selftest: PASS, the undriven output was found"; \
	else \
	  tail -n 20 $(FOUR_STATE)/undriven.log; echo "four-state-selftest: FAIL, the run failed for another reason"; exit 1; \
	fi

# Directed stall runs in the four-state simulator: each line written at most
# once across a stall. stall-flush runs the trials of the stall run alone,
# from reset (doc/design_review.rst, row L8). stall-idle-flush holds the last
# record of the run behind other streams' reads for longer than the idle
# flush waits (row L9), a case that the trials of stall-flush also hold.
define stall_run
	@mkdir -p $(BUILD)/$(1)
	@echo "$(2): run $(1)"
	@$(call four_state_run,,,+test=$(1)) > $(BUILD)/$(1)/run.log 2>&1; \
	  status=$$?; \
	  grep -E '^stall_flush: (stream|FAIL, stream)' $(BUILD)/$(1)/run.log; \
	  if [ $$status -eq 0 ] && grep -q '^stall_flush: PASS$$' $(BUILD)/$(1)/run.log && grep -q '^BENCH PASS$$' $(BUILD)/$(1)/run.log; then \
	    echo "$(2): PASS"; \
	  elif grep -q '^BENCH FAIL' $(BUILD)/$(1)/run.log; then \
	    echo "$(2): FAIL, $$(grep -m 1 '^BENCH FAIL' $(BUILD)/$(1)/run.log | sed 's/^BENCH FAIL $(1): //')"; exit 1; \
	  else \
	    tail -n 20 $(BUILD)/$(1)/run.log; echo "$(2): FAIL, the run did not finish (exit $$status)"; exit 1; \
	  fi
endef

stall-flush:
	$(call stall_run,stall_flush,stall-flush)

stall-idle-flush:
	$(call stall_run,stall_idle_flush,stall-idle-flush)

# RTL lint
lint: $(BUILD)/lint/clean

CELL_MODELS := $(wildcard rtl/cells/*.sv rtl/macros/*.sv)

$(BUILD)/lint/clean: rtl/files.f $(RTL_FILES) $(CELL_MODELS)
	$(call lint_run,$(BUILD)/lint,$(RTL_FILES),$(CELL_MODELS))
	@touch $@

# Testbench on the RTL, through the sign-off command's own checks
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
BENCH_JOBS ?= $(shell nproc)
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_JOBS) --only $(BENCH_CHECKS) --out $(BUILD)/signoff_bench

# Constraints and taps before routing, on the placed layout or the netlist.
# Six jobs time both modes at three corners at once.
EARLY_JOBS ?= 6
early: $(FLOW)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_JOBS) --early $(FLOW)/3_place.def --out $(BUILD)/signoff_early

early-synth: $(NETLIST)
	signoff run $(SIGNOFF_CONFIG) -j $(EARLY_JOBS) --early $(NETLIST) --out $(BUILD)/signoff_early_synth

# Protocol models, outside CI
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing, so no model was checked"
	@exit 1
endif

# Rule check of the routed layout over an area (DRC_AREA in um, the west 20 um
# by default), by the router's checker on the database and by OpenROAD's on
# the DEF, with the markers sorted by what they touch (flow/check_drc.tcl)
DRC_DATABASE ?= $(finish_checkpoint)
DRC_DEF ?= $(FLOW)/6_final.def
CHECK_WORK ?= $(BUILD)/check_drc
check-drc: $(DRC_DATABASE)
	$(call drc_check_run,flow/check_drc.tcl,$(DRC_DATABASE),$(CHECK_WORK)/router)

check-drc-open: $(DRC_DEF)
	$(call open_drc_check_run,flow/check_drc.tcl,$(DRC_DEF),$(CHECK_WORK)/open)

# The views' SPEF against the sign-off command's extraction of the same
# layout, net by net (runs/handoff_views.rst), for each revision whose
# sign-off parasitics are at hand: SIGNOFF_PARASITICS_BASE and
# SIGNOFF_PARASITICS_ECO name the sign-off's SS.spef. A missing file fails.
SIGNOFF_PARASITICS_BASE ?= $(BUILD)/signoff/kalymnos_sou/parasitics/SS.spef
SIGNOFF_PARASITICS_ECO ?= $(BUILD)/signoff/kalymnos_sou_eco/parasitics/SS.spef
spef-compare:
	python3 scripts/spef_compare.py $(VIEWS)/kalymnos_sou/kalymnos_sou_SS.spef $(SIGNOFF_PARASITICS_BASE)
	python3 scripts/spef_compare.py $(VIEWS)/kalymnos_sou_eco/kalymnos_sou_eco_SS.spef $(SIGNOFF_PARASITICS_ECO)

# The comparison fails on a resistor line that it cannot read
spef-compare-selftest:
	python3 scripts/spef_compare.py tests/cases/spef_compare/good.spef tests/cases/spef_compare/good.spef
	@if python3 scripts/spef_compare.py tests/cases/spef_compare/good.spef tests/cases/spef_compare/bad_resistor.spef; then \
	  echo "spef-compare-selftest: FAIL, a bad resistor line was read"; exit 1; \
	else echo "spef-compare-selftest: PASS, the bad resistor line fails"; fi

# Picture of the routed layout for the README (doc/layout.png, generated and
# committed with this target as its generator)
picture: $(FLOW)/6_final.gds
	$(call picture_run,$(FLOW)/6_final.gds,doc/layout.png,$(FLOW)/picture.log)

# What CI runs on every landing, side by side where one step does not need
# another (CI_CORES sets the cores they share, all of the machine's by default)
ci:
	scripts/ci.sh

# Both levels from a clean checkout. The base layout first, then its sign-off
# command beside the project's own checks of the routed design (scan shift,
# four-state runs, utilization over the L-shaped core, SLVT share, and the
# clock skew and insertion report of the flow), so that the command's long
# timing audits start at once. Beside it too, the ECO stage on the base's
# routed database and the next stepping's own checks (equivalence of the ECO
# layout with the changed RTL, scan shift through every chain of the ECO
# netlist, the four-state runs of its RTL), and the SLVT share of the ECO
# netlist. The next stepping's sign-off command starts only once the base's
# has ended: two of them side by side outgrew the 47 GB machine, and the
# kernel stopped the second in both whole runs that tried it
# (runs/signoff_whole_76a527c.rst). The commands write build/signoff_run.log
# and build/signoff_eco_run.log, printed when they end. A failing step does
# not stop a sign-off command, but fails the target at the end; a failed ECO
# stage leaves the next stepping without a sign-off, which fails the target
# too.
signoff:
	$(MAKE) finish
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) scan-shift SCAN_NETLIST=$(FLOW)/6_final.v SCAN_WORK=$(BUILD)/scan/final || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) vt-share VT_NETLIST=$(FLOW)/6_final.v || status=1; \
	cat $(FLOW)/reports/final_clock.rpt; \
	if grep -qE ' SS +registers .* over$$' $(FLOW)/reports/final_clock.rpt; then echo "clock skew: register skew at SS over the target"; status=1; fi; \
	eco=0; \
	if $(MAKE) eco; then \
	  eco=1; \
	  $(MAKE) eco-layout-equivalence || status=1; \
	  $(MAKE) eco-scan-shift || status=1; \
	  $(MAKE) eco-four-state || status=1; \
	  $(MAKE) vt-share VT_NETLIST=$(ECO_FLOW)/6_final.v || status=1; \
	else \
	  echo "signoff: the ECO stage failed, so the next stepping has no sign-off" > $(BUILD)/signoff_eco_run.log; status=1; \
	fi; \
	wait $$run || status=1; \
	cat $(BUILD)/signoff_run.log; \
	if [ $$eco = 1 ]; then \
	  signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(ECO_SIGNOFF_ARGS) > $(BUILD)/signoff_eco_run.log 2>&1 || status=1; \
	fi; \
	cat $(BUILD)/signoff_eco_run.log; \
	exit $$status

# Next stepping (kalymnos_sou_eco): the base sources copied to build/eco/source
# with the patches of eco/ applied in name order. A patch that does not apply
# exactly fails the target.
ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/kalymnos_sou_eco.toml

eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl tb $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-source: apply $$patch"; \
	  patch -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || { echo "eco-source: FAIL, $$patch does not apply"; exit 1; }; \
	done
	sed -e 's|^rtl/|$(ECO_SOURCE)/rtl/|' rtl/files.f > $(ECO_SOURCE)/files.f
	@echo "eco-source: $(words $(ECO_PATCHES)) patches applied in $(ECO_SOURCE)"

# Testbench of the next stepping through the sign-off command's own checks
eco-bench: eco-source
	signoff run $(ECO_CONFIG) -j $(BENCH_JOBS) --only $(ECO_BENCH_CHECKS) --out $(BUILD)/signoff_eco_bench

# CI runs the next stepping's testbench without its coverage and mutants,
# which its sign-off judges, to keep CI within its time
ECO_BENCH_CHECKS ?= $(BENCH_CHECKS)

eco-bench-ci:
	$(MAKE) eco-bench ECO_BENCH_CHECKS=lock,design,bench

# Every port in every cycle of the next stepping against the base RTL, on the
# bench runs that never reach the buffer end
eco-trace: eco-source
	scripts/eco_trace_compare.sh

# Synthesis of the next stepping with the base script, and its difference
# from the base netlist
eco-synth: eco-source $(NETLIST)
	$(call synth_run,$(ECO)/synth,$(ECO_SOURCE)/files.f)
	python3 scripts/cell_counts.py $(ECO)/synth/kalymnos_sou.v > $(ECO)/synth/cell_counts.txt
	python3 scripts/netlist_difference.py $(NETLIST) $(ECO)/synth/kalymnos_sou.v > $(ECO)/synth/difference.txt
	@cat $(ECO)/synth/difference.txt

# Equivalence of the next stepping's synthesized netlist with its RTL
eco-equivalence: eco-synth
	$(call equivalence_run,$(ECO)/synth,$(ECO)/synth/kalymnos_sou.v,$(ECO)/equivalence/synth)

# Show that the overflow run fails on the patched copy with each fault of
# tests/cases/eco applied: a discard that drops the flush mark of a swap, a
# clear that wins over a discard of the same cycle, a SIZE write that clears
# the stalled flag of a head that failed its check just before it, and a
# STATUS.STALLED that reads 0 while a head waits for its discard
ECO_FAULTS := $(ECO)/faults

eco-faults: eco-source
	@for case in $(sort $(wildcard tests/cases/eco/*.patch)); do \
	  name=$$(basename $$case .patch); work=$(ECO_FAULTS)/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $$work/; \
	  patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -d $$work < $$case > /dev/null || { echo "eco-faults: FAIL, $$case does not apply"; exit 1; }; \
	  { ls rtl/macros/*.sv rtl/cells/*.sv; sed -e "s|^rtl/|$$work/rtl/|" rtl/files.f; echo "+incdir+$$work/tb"; \
	    grep '^tb/' tb/files.f | sed -e "s|^tb/|$$work/tb/|"; } > $$work/files.f; \
	  echo "eco-faults: run overflow with $$name"; \
	  if $(call simulation_run,$$work/files.f,tb_kalymnos_sou,+test=overflow --seed 1,$$work/run.log) && grep -q '^BENCH PASS$$' $$work/run.log; then \
	    echo "eco-faults: FAIL, overflow passed with $$name"; exit 1; \
	  fi; \
	  echo "eco-faults: PASS, overflow failed with $$name: $$(grep -m 1 -E '^(BENCH FAIL|ERROR)' $$work/run.log | cut -c1-160)"; \
	done

# Hand-off views of each revision under build/views/LEVEL, from the final
# database of the revision and the files beside it (doc/integration.rst,
# Views): GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, and the SDC
# of each mode. The sessions that write the SDC also report timing in that
# mode at SS and FF, and make reports adds static IR drop.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift
VIEW_CORNERS := SS FF

define views_level
views-$(1): $(3) $(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).v $(VIEWS)/$(1)/$(1).lef \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib $(VIEWS)/$(1)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc)
	@echo "views: $(1) in $(VIEWS)/$(1)"
	@ls -l $(VIEWS)/$(1)/$(1)*

$(VIEWS)/$(1)/$(1).gds $(VIEWS)/$(1)/$(1).v &: $(2)/6_final.odb
	@mkdir -p $(VIEWS)/$(1)
	cp $(2)/6_final.gds $(VIEWS)/$(1)/$(1).gds
	cp $(2)/6_final.v $(VIEWS)/$(1)/$(1).v

$(VIEWS)/$(1)/$(1).lef $(VIEWS)/$(1)/$(1)_SS.spef &: $(2)/6_final.odb $(call stage_files,views_layout)
	$$(call views_run,flow/views_layout.tcl,$(2)/6_final.odb,$(1),$(VIEWS)/$(1),$(VIEWS)/$(1)/logs/layout.log)

# The kit has one set of RC rules, which the sign-off command also takes for
# both corners, so the FF (least RC) file is the same extraction
$(VIEWS)/$(1)/$(1)_FF.spef: $(VIEWS)/$(1)/$(1)_SS.spef
	cp $$< $$@
	@echo "views: $$@ is the SS extraction, since the kit has one set of RC rules"

$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc): $(VIEWS)/$(1)/$(1)_%.sdc: $(2)/6_final.odb $(VIEWS)/$(1)/$(1)_SS.spef constraints/%.sdc $(SDC_FILES) $(call stage_files,views_mode)
	$$(call views_run,flow/views_mode.tcl,$(2)/6_final.odb,$(1),$(VIEWS)/$(1),$(VIEWS)/$(1)/logs/$$*.log,FLOW_SDC=constraints/$$*.sdc)
	@grep -E '^Slack:' $(VIEWS)/$(1)/logs/$$*.log

$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(1)_$(corner).lib): $(VIEWS)/$(1)/$(1)_%.lib: $(2)/6_final.odb $(VIEWS)/$(1)/$(1)_%.spef $(VIEWS)/$(1)/$(1)_func.sdc $(call stage_files,views_model)
	$$(call views_run,flow/views_model.tcl,$(2)/6_final.odb,$(1),$(VIEWS)/$(1),$(VIEWS)/$(1)/logs/model_$$*.log,VIEWS_CORNER=$$*)

$(VIEWS)/$(1)/reports/ir.log: $(2)/6_final.odb $(VIEWS)/$(1)/$(1)_SS.spef $(VIEWS)/$(1)/$(1)_FF.spef $(VIEWS)/$(1)/$(1)_func.sdc $(call stage_files,views_ir)
	$$(call views_run,flow/views_ir.tcl,$(2)/6_final.odb,$(1),$(VIEWS)/$(1),$$@)

reports-$(1): $(3) $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(1)/$(1)_$(mode).sdc) $(VIEWS)/$(1)/reports/ir.log
	@for mode in $(VIEW_MODES); do grep -E '^Slack:' $(VIEWS)/$(1)/logs/$$$$mode.log | sed "s/^/reports: $(1) $$$$mode /"; done
	@grep -E '^(Views: .* fed at|.*(Worstcase|Average|Percentage|IR drop))' $(VIEWS)/$(1)/reports/ir.log | sed 's/^/reports: $(1) /'
endef

# The ECO revision's views need its routed database, which make eco writes
views-eco-database:
	@test -f $(ECO)/flow/6_final.odb || { echo "views: FAIL, the ECO database $(ECO)/flow/6_final.odb is missing, so the ECO revision has no views; make eco writes it"; exit 1; }

$(eval $(call views_level,kalymnos_sou,$(FLOW),$(finish_checkpoint)))
$(eval $(call views_level,kalymnos_sou_eco,$(ECO)/flow,views-eco-database))

views: views-kalymnos_sou views-kalymnos_sou_eco

reports: reports-kalymnos_sou reports-kalymnos_sou_eco

# Functional ECO on the routed base (flow/README.rst, Functional ECO). The ECO
# netlist comes from the changed RTL (make eco-synth); the patch is the
# difference between it and the base layout, applied by flow/eco.tcl.
ECO_SYNTH ?= $(ECO)/synth
ECO_NETLIST ?= $(ECO_SYNTH)/kalymnos_sou.v
ECO_PATCH := $(ECO)/patch/eco.patch
ECO_FLOW := $(ECO)/flow
ECO_THREADS ?= 4
ECO_BASE_DATABASE ?= $(finish_checkpoint)
ECO_BASE_NETLIST ?= $(FLOW)/6_final.v
ECO_BASE_SCAN ?= $(FLOW)/3_place.scan
KIT_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBERTY = $(addprefix $(KIT_LIB_DIR)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib) \
  $(addprefix $(KIT_LIB_DIR)/,fakeram7_64x256.lib fakeram7_128x64.lib fakeram7_256x32.lib)

# The ECO netlist, made again by make eco-synth whenever the content of the
# base RTL, the patches of eco/, the constraints or the synthesis script
# changes, since the next stepping's RTL is the base RTL with those patches
$(ECO)/synth_inputs.sha256: FORCE
	$(call content_stamp,$@,rtl/files.f $(RTL_FILES) $(ECO_PATCHES) $(SDC_FILES) $(SYNTH_SCRIPT),$(TOOL_VERSIONS) $(SYNTH_THREADS))

$(ECO_SYNTH)/kalymnos_sou.v: $(ECO)/synth_inputs.sha256
	$(MAKE) eco-synth

eco-patch: $(ECO_PATCH)

# The patch starts without the solver cache of an earlier run, since merges
# kept from other runs change which functions the simulation separates, and
# with them the cells of the patch and the base cells that the stage moves
# (runs/eco_stage.rst, eco-6 against eco-7). --cache stays for work by hand.
# Rewiring inside the base logic is left out: it keeps a rewiring on
# simulation words alone, and in run eco-9 it left the register file's read
# data different from the changed RTL in states that no word held, which the
# paired equivalence proof found; every changed endpoint is grafted instead,
# on cuts that the solver proves. The points take up to four rounds, each
# with the counterexamples that the comparison found on the round before
# (runs/eco_stage.rst, eco-17 and eco-18).
$(ECO_PATCH): $(ECO_NETLIST) $(ECO_BASE_NETLIST) $(NETLIST) scripts/eco_patch.py scripts/eco_points.py
	@mkdir -p $(dir $@)
	@rm -f $(ECO)/patch/eco_patch.cache
	python3 scripts/eco_patch.py --base $(ECO_BASE_NETLIST) --base-synth $(NETLIST) --eco $(ECO_NETLIST) \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --ignore-port scan_out --points --point-rounds 4 --no-rewiring \
	  --patch $@ --report $(ECO)/patch/eco_patch.rpt

eco: $(ECO_FLOW)/6_final.odb

$(ECO_FLOW)/6_final.odb: private LAYOUT_THREADS = $(ECO_THREADS)
$(ECO_FLOW)/6_final.odb: private export ECO_BASE_DATABASE := $(ECO_BASE_DATABASE)
$(ECO_FLOW)/6_final.odb: private export ECO_BASE_SCAN := $(ECO_BASE_SCAN)
$(ECO_FLOW)/6_final.odb: private export ECO_PATCH := $(ECO_PATCH)
$(ECO_FLOW)/6_final.odb: $(ECO_PATCH) $(ECO_BASE_DATABASE) $(ECO_BASE_SCAN) $(call stage_files,eco) $(SDC_FILES)
	$(call layout_run,flow/eco.tcl,$(NETLIST),$(ECO_FLOW),$(ECO_FLOW)/eco.log)

$(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.scan: $(ECO_FLOW)/6_final.odb

# Equivalence of the ECO layout's netlist, with its scan chains, with the
# changed RTL
eco-layout-equivalence: $(ECO)/equivalence/layout/pass

# In two proofs: the ECO synthesis against the changed RTL, then the ECO
# layout's netlist against that synthesis register by register, which also
# compares each new flop's clock. The direct proof of the layout against the
# RTL, with registers free, had no verdict in its hour (runs/eco_stage.rst).
$(ECO)/equivalence/layout/pass: $(ECO_FLOW)/6_final.v $(ECO_NETLIST) $(ECO_SYNTH)/inputs.txt $(EQUIVALENCE_SCRIPT) $(EQUIVALENCE_PAIRED_SCRIPT)
	$(call equivalence_run,$(ECO_SYNTH),$(ECO_NETLIST),$(ECO)/equivalence/synth)
	$(call equivalence_paired_run,$(ECO_SYNTH),$(ECO_NETLIST),$(ECO_FLOW)/6_final.v,$(ECO)/equivalence/layout)
	@touch $@

# Scan shift through every chain of the ECO netlist, the new flops included
eco-scan-shift: $(ECO_FLOW)/6_final.v $(ECO_FLOW)/6_final.scan
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_FLOW)/6_final.v SCAN_CHAINS=$(ECO_FLOW)/6_final.scan SCAN_WORK=$(BUILD)/scan/eco

# Setup and hold of the base and the ECO in both modes at SS and FF, on
# extracted wires (runs/eco_stage.rst)
ECO_TIMING := $(ECO)/timing
eco-timing: $(ECO_FLOW)/6_final.odb
	@mkdir -p $(ECO_TIMING)
	@for design in base eco; do \
	  for mode in func shift; do \
	    database=$(ECO_BASE_DATABASE); [ $$design = eco ] && database=$(ECO_FLOW)/6_final.odb; \
	    echo "eco-timing: $$design $$mode"; \
	    TIMING_DATABASE=$$database TIMING_NAME=$${design}_$$mode FLOW_SDC=constraints/$$mode.sdc FLOW_THREADS=$(ECO_THREADS) \
	      $(call layout_check_command,flow/eco_timing.tcl,$(ECO_TIMING)) > $(ECO_TIMING)/$${design}_$$mode.log 2>&1 \
	      || { tail -n 20 $(ECO_TIMING)/$${design}_$$mode.log; exit 1; }; \
	    grep '^Slack:' $(ECO_TIMING)/$${design}_$$mode.log; \
	  done; \
	done

clean:
	rm -rf $(SYNTH) $(FLOW) $(VIEWS) $(ECO)/patch $(ECO)/flow $(ECO)/timing $(ECO)/equivalence/layout $(BUILD)/equivalence $(BUILD)/lint $(BUILD)/signoff_bench $(BUILD)/signoff_early $(BUILD)/signoff_early_synth

FORCE:
