include tools/tools.mk

# SETTINGS
NUM_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
BUILD := build/flow
NETLIST = $(BUILD)/synth/$(DESIGN_TOP).v
DESIGN_TOP := $(shell python3 -c "import json; print(json.load(open('design.json'))['top'])")
RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SDC := constraints/xpdr_func.sdc
# The design's own flow settings: flow/xpdr for the 115 MHz parts, flow/xpdr125 for the
# 125 MHz grade.
FLOW_DESIGN ?= flow/xpdr
# The hand-off views read the final layout and feed no stage.
VIEW_SCRIPTS := flow/lib/run_views.tcl $(FLOW_DESIGN)/views.tcl
FLOW_LIB := $(filter-out $(VIEW_SCRIPTS),$(sort $(wildcard flow/lib/*.tcl)))
FLOW_CHIP := $(filter-out $(VIEW_SCRIPTS),$(sort $(wildcard $(FLOW_DESIGN)/*.tcl)))
# Scripts of the stages after placement; the floorplan and placement don't read them.
FLOW_LATE := $(addprefix flow/lib/,run_cts.tcl run_route.tcl run_finish.tcl clock_trunk.tcl \
  clock_straps.tcl corner_timing.tcl spares.tcl \
  hooks.tcl modes.tcl sram_diodes.tcl) $(addprefix $(FLOW_DESIGN)/,clock.tcl route.tcl eco.tcl)
FLOW_EARLY := $(filter-out $(FLOW_LATE),$(FLOW_LIB) $(FLOW_CHIP))
GDS_SCRIPTS := flow/lib/make_gds.sh flow/lib/merge_gds.py flow/lib/metal_fill.py
MODE_SDCS := constraints/xpdr_shift.sdc
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef \
  bondpad_70x70.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

export BUILD_DIR := $(CURDIR)/$(BUILD)
export PLATFORM_DIR NUM_THREADS FLOW_DESIGN

.PHONY: synth floorplan place cts route final-layout finish views flow-ci picture picture-final check-floorplan check-floorplan-case check-flow-cases check-backend-cases

# CONTENT STAMPS
# A stage runs when the checksums of its inputs, or its settings, differ from those
# stored after its last good run; file times do not count.
# $(1) stage, $(2) input files, $(3) settings, $(4) result file, $(5) command
define stage
	@mkdir -p $(BUILD)
	@{ md5sum $(2); echo "settings: $(3)"; } > $(BUILD)/$(1).inputs.new
	@if cmp -s $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs && [ -e $(4) ]; then \
	  echo "$(1): inputs unchanged"; rm -f $(BUILD)/$(1).inputs.new; \
	else \
	  echo "$(1): running, log in $(BUILD)/$(1).log"; rm -f $(BUILD)/$(1).inputs; \
	  if $(5) > $(BUILD)/$(1).log 2>&1; then \
	    mv $(BUILD)/$(1).inputs.new $(BUILD)/$(1).inputs; \
	  else \
	    tail -20 $(BUILD)/$(1).log; exit 1; \
	  fi; \
	fi
endef

# STAGES
synth:
	@mkdir -p $(BUILD)/synth
	$(call stage,synth,$(RTL_FILES) $(SDC) tools/synth.tcl,$(DESIGN_TOP),$(NETLIST), \
	  env TOP=$(DESIGN_TOP) SDC=$(SDC) OUT_DIR=$(BUILD)/synth RTL_FILES="$(RTL_FILES)" $(SYNTH_RUN))

floorplan: synth
	$(call stage,floorplan,$(NETLIST) $(SDC) $(FLOW_EARLY),NUM_THREADS=$(NUM_THREADS),$(BUILD)/floorplan.odb, \
	  $(PNR_RUN) flow/lib/run_floorplan.tcl)

place: floorplan
	$(call stage,place,$(BUILD)/floorplan.odb $(SDC) $(FLOW_EARLY),NUM_THREADS=$(NUM_THREADS),$(BUILD)/place.odb, \
	  $(PNR_RUN) flow/lib/run_place.tcl)

cts: place
	$(call stage,cts,$(BUILD)/place.odb $(SDC) $(MODE_SDCS) $(FLOW_LIB) $(FLOW_CHIP) $(PNR_HOOKS),NUM_THREADS=$(NUM_THREADS),$(BUILD)/cts.odb, \
	  $(PNR_RUN) flow/lib/run_cts.tcl)

route: cts
	$(call stage,route,$(BUILD)/cts.odb $(SDC) $(MODE_SDCS) $(FLOW_LIB) $(FLOW_CHIP) $(PNR_HOOKS) flow/lib/check_keepout.py scripts/spef_core_nets.py,NUM_THREADS=$(NUM_THREADS),$(BUILD)/route.odb, \
	  $(PNR_RUN) flow/lib/run_route.tcl)

final-layout: route
	$(call stage,final_layout,$(BUILD)/route.odb $(FLOW_LIB) $(FLOW_CHIP) $(PNR_HOOKS),NUM_THREADS=$(NUM_THREADS),$(BUILD)/final/$(DESIGN_TOP).def, \
	  $(PNR_RUN) flow/lib/run_finish.tcl)

# KLayout merges the cells' layouts into the final DEF, adds the kit's seal ring and fills
# the metals. The seal ring lies in the space outside the bond pads.
finish: final-layout
	$(call stage,finish,$(BUILD)/final/$(DESIGN_TOP).def $(GDS_SCRIPTS),SEAL_MARGIN=70,$(BUILD)/final/$(DESIGN_TOP).gds, \
	  env DESIGN_TOP=$(DESIGN_TOP) SEAL_MARGIN=70 sh flow/lib/make_gds.sh)

# HAND-OFF VIEWS
# LEF, a timing model for each corner (slow, fast and typical), the netlist, the
# parasitics and every mode's constraints, beside the GDS.
# $(1) stamp prefix, $(2) build folder, $(3) parasitics of the final layout
define views_of
	@mkdir -p $(2)/views
	$(call stage,$(1)_spef,$(3) scripts/spef_core_nets.py,,$(2)/views/$(DESIGN_TOP).spef, \
	  python3 scripts/spef_core_nets.py $(3) $(2)/views/$(DESIGN_TOP).spef)
	$(call stage,$(1)_slow,$(2)/final/$(DESIGN_TOP).def $(2)/views/$(DESIGN_TOP).spef $(VIEW_SCRIPTS) constraints/*.sdc,slow,$(2)/views/$(DESIGN_TOP)_slow.lib, \
	  env BUILD_DIR=$(CURDIR)/$(2) VIEW_CORNER=slow $(PNR_RUN) flow/lib/run_views.tcl)
	$(call stage,$(1)_fast,$(2)/final/$(DESIGN_TOP).def $(2)/views/$(DESIGN_TOP).spef $(VIEW_SCRIPTS) constraints/*.sdc,fast,$(2)/views/$(DESIGN_TOP)_fast.lib, \
	  env BUILD_DIR=$(CURDIR)/$(2) VIEW_CORNER=fast $(PNR_RUN) flow/lib/run_views.tcl)
	$(call stage,$(1)_typ,$(2)/final/$(DESIGN_TOP).def $(2)/views/$(DESIGN_TOP).spef $(VIEW_SCRIPTS) constraints/*.sdc,typ,$(2)/views/$(DESIGN_TOP)_typ.lib, \
	  env BUILD_DIR=$(CURDIR)/$(2) VIEW_CORNER=typ $(PNR_RUN) flow/lib/run_views.tcl)
	@cp $(2)/final/$(DESIGN_TOP).gds $(2)/views/
	@ls $(2)/views
endef

views: finish
	$(call views_of,views,$(BUILD),$(BUILD)/route.spef)

# CHECKS
# $(1) floorplan tables, $(2) report
CHECK_FLOORPLAN_RUN = CHECK_DEF=$(BUILD)/place.def CHECK_NETLIST=$(NETLIST) \
  CHECK_SETTINGS=$(FLOW_DESIGN)/settings.tcl CHECK_FLOORPLAN=$(1) CHECK_LEFS="$(KIT_LEFS)" \
  CHECK_REPORT=$(2) openroad -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: place
	$(call CHECK_FLOORPLAN_RUN,$(FLOW_DESIGN)/floorplan.tcl,$(BUILD)/reports/check_floorplan.txt)

# The check must reject a floorplan table with a moved pad, and one with dac_q[0] in the
# middle slot of the north edge, by its north rule.
check-floorplan-case: place
	@if $(call CHECK_FLOORPLAN_RUN,tests/cases/moved_pad/floorplan.tcl,$(BUILD)/reports/check_moved_pad.txt) \
	    > $(BUILD)/check_moved_pad.log 2>&1; then \
	  echo "check-floorplan-case: the moved pad passed"; exit 1; fi
	@grep '^FAIL' $(BUILD)/reports/check_moved_pad.txt
	@if $(call CHECK_FLOORPLAN_RUN,tests/cases/middle_dac_pad/floorplan.tcl,$(BUILD)/reports/check_middle_dac_pad.txt) \
	    > $(BUILD)/check_middle_dac_pad.log 2>&1; then \
	  echo "check-floorplan-case: dac_q[0] in the middle north slot passed"; exit 1; fi
	@grep -q '^FAIL pad_rules: broken: north halves$$' $(BUILD)/reports/check_middle_dac_pad.txt || \
	  { grep '^FAIL' $(BUILD)/reports/check_middle_dac_pad.txt; \
	    echo "check-floorplan-case: the middle DAC pad failed, but not on the north rule alone"; exit 1; }
	@grep '^FAIL pad_rules' $(BUILD)/reports/check_middle_dac_pad.txt
	@echo "check-floorplan-case: both rejected as they must be"

# The flow's own checks must fail on a broken floorplan and on a constraint that
# matches nothing.
check-flow-cases: floorplan
	@$(PNR_RUN) tests/cases/broken_floorplan.tcl > $(BUILD)/broken_floorplan.log 2>&1 || \
	  { tail -5 $(BUILD)/broken_floorplan.log; exit 1; }
	@tail -1 $(BUILD)/broken_floorplan.log
	@$(PNR_RUN) tests/cases/no_match.tcl > $(BUILD)/no_match.log 2>&1 || true
	@if grep -Eq '$(PNR_NO_MATCH)' $(BUILD)/no_match.log; then \
	  echo "no match: the missing port was reported"; \
	else \
	  echo "no match: the missing port passed unseen"; exit 1; \
	fi

# The layout checks must fail on a box of routed core taken for the keep-out, and on a
# die whose sides are swapped.
check-backend-cases: finish
	@if python3 flow/lib/check_keepout.py $(BUILD)/route.def 1000 1000 1100 1100 \
	    "Metal1 Metal2 Metal3 Metal4 Metal5" > $(BUILD)/keepout_case.log 2>&1; then \
	  echo "keep-out: wires in the box passed unseen"; exit 1; fi
	@head -1 $(BUILD)/keepout_case.log
	@set -- $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(BUILD)/final/$(DESIGN_TOP).def); \
	if klayout -zz -r flow/lib/metal_fill.py -rd input=$(BUILD)/final/$(DESIGN_TOP).gds -rd output=/dev/null \
	    -rd seal_margin=70 -rd die_width=$$2 -rd die_height=$$1 > $(BUILD)/die_case.log 2>&1; then \
	  echo "fill: the swapped die passed unseen"; exit 1; fi
	@grep '^fill:' $(BUILD)/die_case.log

flow-ci: place check-floorplan check-floorplan-case check-flow-cases
	@for log in $(BUILD)/synth.log $(BUILD)/floorplan.log $(BUILD)/place.log; do \
	  test -s $$log || { echo "flow-ci: $$log is missing"; exit 1; }; done
	@if grep -Eq '$(SYNTH_NO_MATCH)' $(BUILD)/synth.log; then \
	  grep -E '$(SYNTH_NO_MATCH)' $(BUILD)/synth.log; echo "flow-ci: a constraint matches nothing"; exit 1; fi
	@if grep -Eq '$(PNR_NO_MATCH)' $(BUILD)/floorplan.log $(BUILD)/place.log; then \
	  grep -E '$(PNR_NO_MATCH)' $(BUILD)/floorplan.log $(BUILD)/place.log; echo "flow-ci: a constraint matches nothing"; exit 1; fi
	@if grep -h '^FAIL' $(BUILD)/reports/checks_floorplan.txt $(BUILD)/reports/checks_place.txt; then \
	  echo "flow-ci: a flow check failed"; exit 1; fi
	@echo "flow-ci: passed"

# FLOW CASES AFTER PLACEMENT
# The timing bar must stop the placement stage when it is set above the slack, and the
# repair of held nets must stop the stage when no mode holds a net, rather than pass with
# nothing repaired.
.PHONY: timing-bar-case held-nets-case

timing-bar-case: place
	@rm -rf $(BUILD)/timing_bar_case && mkdir -p $(BUILD)/timing_bar_case
	@if env BUILD_DIR=$(CURDIR)/$(BUILD)/timing_bar_case CASE_DB=$(BUILD)/place.odb \
	    $(PNR_RUN) tests/cases/timing_bar.tcl > $(BUILD)/timing_bar_case/case.log 2>&1; then \
	  echo "timing-bar-case: the placement under the bar passed"; exit 1; fi
	@grep -q '^FLOW-FAIL: timing_bar: worst setup .* against 4.348 ns' $(BUILD)/timing_bar_case/case.log || \
	  { tail -5 $(BUILD)/timing_bar_case/case.log; echo "timing-bar-case: the stage failed, but not on the bar"; exit 1; }
	@grep '^FLOW-FAIL' $(BUILD)/timing_bar_case/case.log
	@echo "timing-bar-case: the placement under the bar stopped as it must"

held-nets-case: cts
	@rm -rf $(BUILD)/held_nets_case && mkdir -p $(BUILD)/held_nets_case
	@grep -v '^set_case_analysis' $(SDC) > $(BUILD)/held_nets_case/no_case.sdc
	@! cmp -s $(SDC) $(BUILD)/held_nets_case/no_case.sdc || \
	  { echo "held-nets-case: the constraints were not changed"; exit 1; }
	@if env BUILD_DIR=$(CURDIR)/$(BUILD)/held_nets_case CASE_DB=$(BUILD)/cts.odb CASE_SDC=$(BUILD)/held_nets_case/no_case.sdc \
	    $(PNR_RUN) tests/cases/held_nets.tcl > $(BUILD)/held_nets_case/case.log 2>&1; then \
	  echo "held-nets-case: the repair without held nets passed"; exit 1; fi
	@grep -q '^FLOW-FAIL: held nets: no mode sets case analysis' $(BUILD)/held_nets_case/case.log || \
	  { tail -5 $(BUILD)/held_nets_case/case.log; echo "held-nets-case: the run failed, but not on the held nets"; exit 1; }
	@echo "held-nets-case: the repair refused as it must"

# PICTURE
# The placed layout with each unit in its own colour.
picture: place
	@mkdir -p doc/img
	klayout -zz -r flow/lib/picture.py -rd def_file=$(BUILD)/place.def -rd lefs="$(KIT_LEFS)" \
	  -rd image_width=900 -rd out=doc/img/layout_placed.png

# The final layout, which the README shows.
picture-final: finish
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(BUILD)/final/$(DESIGN_TOP).def \
	  PICTURE_WIDTH=800 PICTURE_FILE=doc/img/layout_final.png \
	  openroad -no_splash -exit flow/lib/picture.tcl

# VERIFICATION
SIGNOFF_CONFIG := signoff/xpdr.toml
SIGNOFF_OUT := build/signoff

.PHONY: source tables front early equiv ci

# BENCH SOURCES
# The locked bench and model take ECO 1's and ECO 2's bench patches, which give them
# release 1.2's function. The sign-off reads the patched copy, with the RTL beside it.
BENCH_PATCHES := eco/eco1/bench.patch eco/eco2/bench.patch
SOURCE := build/src
SOURCE_RTL := $(addprefix $(SOURCE)/,$(RTL_FILES))

source:
	$(call stage,source,$(RTL_FILES) model/xpdr_model_pkg.sv $(wildcard tb/*.sv) design.json \
	  $(BENCH_PATCHES) scripts/eco_source.py,,$(SOURCE)/design.json, \
	  python3 scripts/eco_source.py --out $(SOURCE) $(BENCH_PATCHES))

# The generated tables must match their generator.
tables:
	@python3 scripts/gen_tables.py | diff -q - rtl/xpdr_tables_pkg.sv > /dev/null || \
	  { echo "tables: rtl/xpdr_tables_pkg.sv differs from scripts/gen_tables.py"; exit 1; }
	@echo "tables: up to date"

# Lock, design, the bench with its mutants, and coverage since RTL freeze, from the
# sources alone.
front: source tables
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/front

# Constraints and modes on the placed design, before the clock tree.
early: place source
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def --out $(SIGNOFF_OUT)/early

# The placed netlist against the RTL.
equiv: place
	env TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" $(EQUIV_SCRIPT) $(BUILD)/equiv $(BUILD)/place.v $(BUILD)/synth/stages

# The final netlist against the RTL, with the design's own synthesis as hints.
final-equiv: final-layout
	env TOP=$(DESIGN_TOP) RTL_FILES="$(RTL_FILES)" $(EQUIV_SCRIPT) $(BUILD)/final_equiv \
	  $(BUILD)/final/$(DESIGN_TOP).v $(BUILD)/synth/stages

# RATE HANDOVER BENCH
# tb/rates_tb.sv drives a CARRIER_RATE_INIT write while a link runs and a sample-path
# reset between a rate's last sample and its apply sample, on the RTL of a source copy
# (RATES_SOURCE, the three-link one by default). The case runs it on the RTL with the
# mend of both faults taken back (tests/cases/rates/unmended.patch), where every run must
# fail.
RATES_SOURCE ?= $(SOURCE)
RATES_TESTS := init_write apply_reset
RATES_OUT ?= build/testsims/rates
RATES_FLAGS ?=
RATES_CASE := build/testsims/rates_case
# $(1) source copy, $(2) test, $(3) log
RATES_RUN = env RTL_FILES="$(addprefix $(1)/,$(RTL_FILES))" $(SIM_SCRIPT) rates rtl $(3) +test=$(2) $(RATES_FLAGS)

.PHONY: final-equiv rates-bench rates-bench-case

rates-bench: source
	@for test in $(RATES_TESTS); do \
	  $(call RATES_RUN,$(RATES_SOURCE),$$test,$(RATES_OUT)/$$test.log) || exit 1; done

rates-bench-case: tables
	@python3 scripts/eco_source.py --out $(RATES_CASE)/src tests/cases/rates/unmended.patch
	@for test in $(RATES_TESTS); do \
	  if $(call RATES_RUN,$(RATES_CASE)/src,$$test,$(RATES_CASE)/$$test.log) > $(RATES_CASE)/$$test.out 2>&1; then \
	    echo "rates-bench-case: $$test passed on the unmended RTL"; exit 1; fi; \
	  grep -q '^BENCH FAIL' $(RATES_CASE)/$$test.log || \
	    { tail -3 $(RATES_CASE)/$$test.log; echo "rates-bench-case: $$test failed, but not in the bench"; exit 1; }; \
	  grep -m 3 '^BENCH FAIL' $(RATES_CASE)/$$test.log; done
	@echo "rates-bench-case: both runs fail on the unmended RTL, as they must"

ci: front flow-ci equiv early pad-load pad-load-case rates-bench rates-bench-case grade-ci grade-bench-case \
  derivative-ci derivative-check-floorplan derivative-early signoff-schedule-case topmetal2-spacing-case
	@echo "ci: passed"

# SIMULATIONS
# These read a netlist that the flow has already written and never rebuild it. The
# placed netlist is the default, and NETLIST picks another, such as the final one.
SIM_BUILD := build/testsims
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.txt

.PHONY: scan-sim scan-sim-case scan-irq-case xcheck xcheck-case

scan-sim scan-sim-case scan-irq-case xcheck xcheck-case: NETLIST = $(BUILD)/place.v

# Every chain must pass its pattern through in exactly the length that the report
# gives, and the report must hold every scan flop of the netlist. irq is no chain
# output, but its sources are scan flops, so in shift it must be the OR of the bits
# that they hold at each cycle.
# $(1) netlist, $(2) log without its suffix
SCAN_IRQ_RUN = python3 scripts/scan_irq_sources.py --netlist $(1) --chains $(SCAN_REPORT) --out $(2)_sources.txt && \
  $(SIM_SCRIPT) scan-irq $(1) $(2).log +chains=$(SCAN_REPORT) +irq_sources=$(2)_sources.txt

scan-sim:
	@test -s $(NETLIST) && test -s $(SCAN_REPORT) || \
	  { echo "scan-sim: $(NETLIST) or $(SCAN_REPORT) is missing"; exit 1; }
	@flops=$$(grep -cE '^ *sg13g2_sdf' $(NETLIST)); \
	  links=$$(awk 'NR > 1 { sum += $$3 } END { print sum + 0 }' $(SCAN_REPORT)); \
	  if [ "$$flops" -ne "$$links" ]; then \
	    echo "scan-sim: $$flops scan flops in the netlist, $$links in the chain report"; exit 1; fi
	@mkdir -p $(SIM_BUILD)
	@$(call SCAN_IRQ_RUN,$(NETLIST),$(SIM_BUILD)/scan_sim)
	@grep -E '^irq in shift: [1-9][0-9]* sources, [1-9][0-9]* cycles checked, .* 0 wrong$$' $(SIM_BUILD)/scan_sim.log || \
	  { echo "scan-sim: irq was not checked"; exit 1; }

# The bench must find chain 7 cut open halfway, and no other chain.
scan-sim-case:
	@mkdir -p $(SIM_BUILD)
	@python3 tests/cases/break_netlist.py cut-chain 7 $(NETLIST) $(SIM_BUILD)/cut_chain.v
	@if $(SIM_SCRIPT) scan $(SIM_BUILD)/cut_chain.v $(SIM_BUILD)/scan_sim_cut.log \
	    +chains=$(SCAN_REPORT); then \
	  echo "scan-sim-case: the cut chain passed"; exit 1; fi
	@grep -q '^scan shift: 19 passed, 1 failed' $(SIM_BUILD)/scan_sim_cut.log && \
	  grep -q '^ERROR: .*: chain 7: ' $(SIM_BUILD)/scan_sim_cut.log || \
	  { echo "scan-sim-case: the run failed, but not on chain 7 alone"; exit 1; }
	@echo "scan-sim-case: chain 7 rejected as it must be"

# The bench must find irq wrong in shift when the first OR gate of its fan-in that reads
# a flop is made an AND.
scan-irq-case:
	@mkdir -p $(SIM_BUILD)
	@python3 tests/cases/break_netlist.py swap-gate irq $(NETLIST) $(SIM_BUILD)/irq_gate_swapped.v
	@if $(call SCAN_IRQ_RUN,$(SIM_BUILD)/irq_gate_swapped.v,$(SIM_BUILD)/scan_irq_swapped); then \
	  echo "scan-irq-case: the swapped gate passed"; exit 1; fi
	@grep -q '^scan shift: 20 passed, 0 failed' $(SIM_BUILD)/scan_irq_swapped.log && \
	  grep -q '^ERROR: .*irq: [1-9][0-9]* of [0-9]* cycles wrong' $(SIM_BUILD)/scan_irq_swapped.log || \
	  { echo "scan-irq-case: the run failed, but not on irq alone"; exit 1; }
	@echo "scan-irq-case: the swapped gate rejected as it must be"

# No control output may be unknown after reset, in the RTL and in the netlist.
xcheck:
	@env RTL_FILES="$(RTL_FILES)" $(SIM_SCRIPT) xcheck rtl $(SIM_BUILD)/xcheck_rtl.log
	@$(SIM_SCRIPT) xcheck $(NETLIST) $(SIM_BUILD)/xcheck_netlist.log

# The check must fail with rst_n held unknown, and on a netlist whose irq register
# has lost its reset.
xcheck-case:
	@mkdir -p $(SIM_BUILD)
	@if env RTL_FILES="$(RTL_FILES)" $(SIM_SCRIPT) xcheck rtl $(SIM_BUILD)/xcheck_reset_unknown.log \
	    +reset_unknown; then \
	  echo "xcheck-case: the unknown reset passed"; exit 1; fi
	@grep -q '^ERROR: .*: irq is unknown' $(SIM_BUILD)/xcheck_reset_unknown.log || \
	  { echo "xcheck-case: the unknown reset failed, but irq was not found unknown"; exit 1; }
	@python3 tests/cases/break_netlist.py drop-reset irq $(NETLIST) $(SIM_BUILD)/irq_no_reset.v
	@if $(SIM_SCRIPT) xcheck $(SIM_BUILD)/irq_no_reset.v $(SIM_BUILD)/xcheck_irq_no_reset.log; then \
	  echo "xcheck-case: the irq register without reset passed"; exit 1; fi
	@grep -q '^xcheck: 6 passed, 1 failed' $(SIM_BUILD)/xcheck_irq_no_reset.log && \
	  grep -q '^ERROR: .*: irq is unknown' $(SIM_BUILD)/xcheck_irq_no_reset.log || \
	  { echo "xcheck-case: the run failed, but not on irq alone"; exit 1; }
	@echo "xcheck-case: both rejected as they must be"

# IR DROP REPORT
# Per-rail maps and the drop at every clock cell, from the voltage files of a whole
# sign-off run, scaled from the measured virus power to 1.25 times it.
IR_DIR ?= $(SIGNOFF_OUT)/xpdr/ir
IR_OUT ?= build/ir
FINAL_DEF ?= $(BUILD)/final/$(DESIGN_TOP).def

.PHONY: ir-report ir-report-case

ir-report:
	python3 scripts/ir_report.py --ir $(IR_DIR) --def $(FINAL_DEF) --out $(IR_OUT)

# The report must reject a clock buffer whose scaled drop is over its limit.
ir-report-case:
	@if python3 scripts/ir_report.py --ir tests/cases/ir_hot_clock --def tests/cases/ir_hot_clock/design.def \
	    --out build/ir_case > build/ir_case.log 2>&1; then \
	  echo "ir-report-case: the hot clock buffer passed"; exit 1; fi
	@grep -q '^FAIL VDD worst clock cell' build/ir_case.log || \
	  { echo "ir-report-case: the run failed, but not on the clock cell"; exit 1; }
	@echo "ir-report-case: rejected as it must be"

# CLOSURE REPORT
# Worst paths, what each exception covers and the clock arrivals of a finished layout,
# one mode and corner a session. CLOSURE_BUILD names another build folder (with flow/
# and signoff/xpdr/ below it); CLOSURE_SIGNOFF= leaves out the comparison with sign-off.
CLOSURE_BUILD ?= build
CLOSURE_SIGNOFF ?= $(CLOSURE_BUILD)/signoff/xpdr
CLOSURE_OUT ?= build/reports/closure
CLOSURE_FLAGS ?=
CLOSURE_RUN = python3 scripts/closure_report.py --build $(CLOSURE_BUILD) --run "$(PNR_RUN)" \
  --no-match '$(PNR_NO_MATCH)'

.PHONY: closure closure-case

closure:
	$(CLOSURE_RUN) --out $(CLOSURE_OUT) --signoff "$(CLOSURE_SIGNOFF)" $(CLOSURE_FLAGS)

# The report must reject a false path between two registers of clk.
closure-case:
	@mkdir -p build/reports
	@if $(CLOSURE_RUN) --out build/reports/closure_case --modes func --corners slow --clock-mode none \
	    --sdc func=tests/cases/same_clock_false_path.sdc > build/reports/closure_case.log 2>&1; then \
	  echo "closure-case: the same-clock false path passed"; exit 1; fi
	@grep -q '^FAIL same-clock func slow' build/reports/closure_case.log && \
	  grep -q 'host_addr\[0\].*host_rdata\[18\].*	clk	data$$' build/reports/closure_case/func_slow/violations.tsv || \
	  { echo "closure-case: the run failed, but not on the same-clock path"; exit 1; }
	@echo "closure-case: rejected as it must be"

# CORNER TIMING
# The flow's own extraction of a finished layout, one file for each corner, and the
# worst setup and hold of every mode at the slow and fast corners on it, each mode and
# corner in a session of its own, against a sign-off run of the same layout. The
# defaults are the three-link layout and its sign-off run; CORNER_LAYOUT names another build
# folder (with flow/final/ below it) and CORNER_SIGNOFF its sign-off run. A difference
# over 25 ps fails unless CORNER_CAUSES names its cause.
CORNER_LAYOUT ?= build
CORNER_SIGNOFF ?= $(SIGNOFF_OUT)/xpdr
CORNER_CAUSES ?= flow/xpdr/corner_causes.tsv
CORNER_OUT ?= build/reports/corner_timing
CORNER_JOBS ?= 6
CORNER_FLAGS ?=
CORNER_RUN = python3 scripts/closure_report.py --build $(CORNER_LAYOUT) --run "$(PNR_RUN)" \
  --no-match '$(PNR_NO_MATCH)' --exception-corner none --clock-mode none --jobs $(CORNER_JOBS) \
  --signoff $(CORNER_SIGNOFF) --tolerance 0.025

.PHONY: corner-parasitics corner-timing corner-timing-case

corner-parasitics:
	@mkdir -p $(CORNER_OUT)
	@env BUILD_DIR=$(CURDIR)/$(CORNER_OUT) CORNER_DB=$(CORNER_LAYOUT)/flow/final/$(DESIGN_TOP).odb CORNER_NAME=final \
	  $(PNR_RUN) scripts/corner_parasitics.tcl > $(CORNER_OUT)/parasitics.log 2>&1 || \
	  { tail -5 $(CORNER_OUT)/parasitics.log; exit 1; }
	@grep '^spef: ' $(CORNER_OUT)/parasitics.log

corner-timing: corner-parasitics
	$(CORNER_RUN) --out $(CORNER_OUT) --causes $(CORNER_CAUSES) $(CORNER_FLAGS) \
	  --spef slow=$(CORNER_OUT)/final_slow.spef --spef fast=$(CORNER_OUT)/final_fast.spef

# The table must reject a fast corner timed on the parasitics scaled for the slow one.
corner-timing-case: corner-parasitics
	@if $(CORNER_RUN) --out $(CORNER_OUT)/case --modes func --corners fast \
	    --spef fast=$(CORNER_OUT)/final_slow.spef > $(CORNER_OUT)/case.log 2>&1; then \
	  echo "corner-timing-case: the fast corner on slow parasitics passed"; exit 1; fi
	@grep -q '^FAIL fast: capacitance unit 1.12 PF' $(CORNER_OUT)/case.log || \
	  { tail -5 $(CORNER_OUT)/case.log; echo "corner-timing-case: the run failed, but not on the scale"; exit 1; }
	@grep '^FAIL' $(CORNER_OUT)/case.log
	@echo "corner-timing-case: rejected as it must be"

# PAD LOADS
# The board load on every output pad against its timing tables, at each corner. It
# stands in for the sign-off's capacitance item on spi_miso (README, Status).
IO_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
IO_LIBS := $(addprefix $(IO_LIB_DIR)/sg13g2_io_,slow_1p08V_3p0V_125C.lib typ_1p2V_3p3V_25C.lib fast_1p32V_3p6V_m40C.lib)
PAD_LOAD_RUN = python3 scripts/pad_load_check.py --chip rtl/xpdr_chip.sv $(foreach lib,$(IO_LIBS),--lib $(lib))

.PHONY: pad-load pad-load-case

pad-load:
	@mkdir -p build/reports
	@$(PAD_LOAD_RUN) --sdc constraints/xpdr_func.sdc > build/reports/pad_load.txt; status=$$?; \
	  cat build/reports/pad_load.txt; exit $$status

# The check must reject a heavier board, a three-state pad whose tables no longer
# match the two-state pad, and a load line it cannot read.
pad-load-case:
	@mkdir -p build/pad_load_case
	@if $(PAD_LOAD_RUN) --sdc tests/cases/pad_load/heavy_board.sdc > build/pad_load_case/heavy.log; then \
	  echo "pad-load-case: the 10.5 pF board passed"; exit 1; fi
	@grep -q '^slow_1p08V_3p0V_125C: u_pad_spi_miso .*: FAIL' build/pad_load_case/heavy.log && \
	  grep -q '^pad load: 66 of 69 pad corners pass' build/pad_load_case/heavy.log || \
	  { echo "pad-load-case: the heavy board failed, but not on spi_miso alone"; exit 1; }
	@python3 tests/cases/pad_load/weaken_driver.py $(word 1,$(IO_LIBS)) sg13g2_IOPadTriOut16mA \
	  build/pad_load_case/weak_driver.lib
	@if python3 scripts/pad_load_check.py --chip rtl/xpdr_chip.sv --lib build/pad_load_case/weak_driver.lib \
	    --sdc constraints/xpdr_func.sdc > build/pad_load_case/weak.log; then \
	  echo "pad-load-case: the mismatched three-state pad passed"; exit 1; fi
	@grep -q 'u_pad_spi_miso .*pF added .*load 10.249 pF.*: FAIL' build/pad_load_case/weak.log || \
	  { echo "pad-load-case: the mismatched pad failed, but not by its pin capacitance"; exit 1; }
	@if $(PAD_LOAD_RUN) --sdc tests/cases/pad_load/unparsed.sdc > build/pad_load_case/unparsed.log; then \
	  echo "pad-load-case: the unreadable load line passed"; exit 1; fi
	@grep -q '^pad load: cannot check: .*unparsed line' build/pad_load_case/unparsed.log || \
	  { echo "pad-load-case: the unreadable line failed for another reason"; exit 1; }
	@echo "pad-load-case: all three rejected as they must be"

# WHOLE SIGN-OFF
# From a clean checkout: the layout of each configuration in SIGNOFF_CONFIGS, one sign-off
# run for each, started by scripts/signoff_schedule.py as memory allows, then the project's
# own scripts on each final netlist and on the drop files of each run, and the cases.
# The derivative's run is the longest and runs alone, so it starts first, and the grade's
# (107 minutes in run J, 68 in run K) next.
SIGNOFF_CONFIGS ?= xpdr_4link xpdr_125 xpdr
# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 5
SIGNOFF_RUN ?= signoff run

.PHONY: signoff signoff-schedule-case $(addprefix signoff-scripts-,xpdr xpdr_125 xpdr_4link)

# Layout and views that each configuration's run reads
SIGNOFF_NEEDS_xpdr := finish views source
SIGNOFF_NEEDS_xpdr_125 := grade-finish grade-views
SIGNOFF_NEEDS_xpdr_4link := derivative-finish derivative-views
$(foreach config,$(SIGNOFF_CONFIGS),$(if $(SIGNOFF_NEEDS_$(config)),,\
  $(error SIGNOFF_CONFIGS: make signoff has no layout for $(config))))

# Output folders, each with its log beside it
SIGNOFF_OUT_xpdr = $(SIGNOFF_OUT)/xpdr
SIGNOFF_OUT_xpdr_125 = $(GRADE_SIGNOFF_OUT)
SIGNOFF_OUT_xpdr_4link = $(DERIVATIVE_SIGNOFF_OUT)

# RUN SCHEDULE
# One run at -j 5 needs up to 21 GB. The sign-off's own process holds about 9 GB from
# its twentieth minute to its end, the DRC decks up to 12 GB more while five of them run,
# and the last 25 to 40 minutes hold the longest deck alone, about 14 GB in all. Three runs
# side by side needed about 64 GB in run H (48 GB resident and 16 GB of swap), while two
# ran without swap in run G. So at most two runs go at once, and the next one starts only
# when every running run's drc has begun, so that no two runs begin their DRC together,
# and when the memory available holds its peak on top of what the running runs may still
# grow to and 2 GB for other jobs. A higher SIGNOFF_JOBS runs more decks at once and
# needs higher peaks.
# Each configuration has its own peak, the most that its run held in run K (or, for the
# derivative, in its run M, 25.9 GB) with about 5% on top, and SIGNOFF_PEAK_MB stands for
# any other. Two three-link runs fit side by side on 47.5 GB; the derivative's run with a
# three-link one beside it would need 50.2 GB, so it runs alone.
SIGNOFF_SLOTS ?= 2
SIGNOFF_PEAK_MB ?= 24000
SIGNOFF_RESERVE_MB ?= 2000
SIGNOFF_PEAK_xpdr := 21000
SIGNOFF_PEAK_xpdr_125 := 20000
SIGNOFF_PEAK_xpdr_4link := 27200
SIGNOFF_PEAKS = $(foreach config,$(SIGNOFF_CONFIGS),$(if $(SIGNOFF_PEAK_$(config)),\
  --peak $(notdir $(SIGNOFF_OUT_$(config)))=$(SIGNOFF_PEAK_$(config))))
SIGNOFF_SCHEDULE = python3 scripts/signoff_schedule.py --command="$(SIGNOFF_RUN)" --jobs $(SIGNOFF_JOBS) \
  --flags="$(SIGNOFF_FLAGS)" --slots $(SIGNOFF_SLOTS) --peak-mb $(SIGNOFF_PEAK_MB) --reserve-mb $(SIGNOFF_RESERVE_MB)

# With the grade or the derivative in the list, the stricter antenna deck runs on its GDS beside the
# sign-off runs, on ANTENNA_THREADS cores, and the target fails when it fails.
SIGNOFF_ANTENNA = $(if $(filter xpdr_125,$(SIGNOFF_CONFIGS)),grade-antenna-strict) \
  $(if $(filter xpdr_4link,$(SIGNOFF_CONFIGS)),derivative-antenna-strict)

signoff: signoff-schedule-case $(foreach config,$(SIGNOFF_CONFIGS),$(SIGNOFF_NEEDS_$(config)))
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; antenna=; \
	if [ -n "$(strip $(SIGNOFF_ANTENNA))" ]; then \
	  $(MAKE) $(SIGNOFF_ANTENNA) antenna-markers-case > $(SIGNOFF_OUT)/antenna_strict.log 2>&1 & antenna=$$!; \
	  echo "signoff: stricter antenna deck started, log in $(SIGNOFF_OUT)/antenna_strict.log"; fi; \
	$(SIGNOFF_SCHEDULE) $(SIGNOFF_PEAKS) --record $(SIGNOFF_OUT)/schedule.tsv \
	  $(foreach config,$(SIGNOFF_CONFIGS),signoff/$(config).toml=$(SIGNOFF_OUT_$(config))) || status=1; \
	if [ -n "$$antenna" ]; then \
	  if wait $$antenna; then grep -h '^antenna markers' $(SIGNOFF_OUT)/antenna_strict.log; \
	  else tail -5 $(SIGNOFF_OUT)/antenna_strict.log; echo "signoff: the stricter antenna deck failed"; status=1; fi; fi; \
	exit $$status
	@for config in $(SIGNOFF_CONFIGS); do $(MAKE) signoff-scripts-$$config || exit 1; done
	$(MAKE) ir-report-case check-backend-cases pad-load pad-load-case closure-case topmetal2-spacing-case

# The scheduler must reject a run that ends in SIGNOFF FAIL, one killed before its
# verdict, one killed after it and one that ran only some checks, and must give up when
# the memory never frees. A script stands in for the sign-off command and ends as its configuration's
# name says.
SCHEDULE_CASE := build/schedule_case
SCHEDULE_CASE_RUN = $(SIGNOFF_SCHEDULE) --command="sh tests/cases/signoff_schedule/fake_signoff.sh" --poll 0.2 \
  --peak-mb 1 --reserve-mb 0

signoff-schedule-case:
	@rm -rf $(SCHEDULE_CASE) && mkdir -p $(SCHEDULE_CASE)
	@$(SCHEDULE_CASE_RUN) --flags=--record pass=$(SCHEDULE_CASE)/pass open=$(SCHEDULE_CASE)/open \
	    > $(SCHEDULE_CASE)/good.log 2>&1 || \
	  { cat $(SCHEDULE_CASE)/good.log; echo "signoff-schedule-case: a PASS and an OPEN run were rejected"; exit 1; }
	@grep -q '^fake sign-off: pass -j [0-9]* --record --out $(SCHEDULE_CASE)/pass$$' $(SCHEDULE_CASE)/pass.log || \
	  { echo "signoff-schedule-case: the command line did not reach the sign-off command"; exit 1; }
	@awk '/ pass: drc began/ { drc = NR } / open: started/ { start = NR } END { exit !(drc && start > drc) }' \
	  $(SCHEDULE_CASE)/good.log || { echo "signoff-schedule-case: the second run started before the first one's drc"; exit 1; }
	@if $(SCHEDULE_CASE_RUN) open=$(SCHEDULE_CASE)/open fail=$(SCHEDULE_CASE)/fail crash=$(SCHEDULE_CASE)/crash \
	    late=$(SCHEDULE_CASE)/late partial=$(SCHEDULE_CASE)/partial > $(SCHEDULE_CASE)/bad.log 2>&1; then \
	  echo "signoff-schedule-case: the failed runs passed"; exit 1; fi
	@grep -E '^(ok  |FAIL) ' $(SCHEDULE_CASE)/bad.log
	@grep -q '^ok   open: exit 0' $(SCHEDULE_CASE)/bad.log && \
	  grep -q '^FAIL fail: exit 1 .*SIGNOFF FAIL' $(SCHEDULE_CASE)/bad.log && \
	  grep -q '^FAIL crash: killed by signal 9 .*no verdict' $(SCHEDULE_CASE)/bad.log && \
	  grep -q '^FAIL late: killed by signal 9 .*SIGNOFF OPEN' $(SCHEDULE_CASE)/bad.log && \
	  grep -q '^FAIL partial: exit 0 .*SIGNOFF PARTIAL' $(SCHEDULE_CASE)/bad.log && \
	  grep -q '^signoff schedule: 4 of 5 runs not signed off' $(SCHEDULE_CASE)/bad.log || \
	  { echo "signoff-schedule-case: the runs failed, but not as each should"; exit 1; }
	@if $(SCHEDULE_CASE_RUN) --peak-mb 100000000 --give-up 0.01 pass=$(SCHEDULE_CASE)/pass \
	    > $(SCHEDULE_CASE)/memory.log 2>&1; then \
	  echo "signoff-schedule-case: a run with no memory for it passed"; exit 1; fi
	@grep -q '^FAIL pass: not started' $(SCHEDULE_CASE)/memory.log || \
	  { echo "signoff-schedule-case: the run with no memory for it failed for another reason"; exit 1; }
	@if $(SCHEDULE_CASE_RUN) --peak pass=100000000 --give-up 0.01 pass=$(SCHEDULE_CASE)/pass \
	    > $(SCHEDULE_CASE)/own_peak.log 2>&1; then \
	  echo "signoff-schedule-case: a run with no memory for its own peak passed"; exit 1; fi
	@grep -q '^FAIL pass: not started' $(SCHEDULE_CASE)/own_peak.log || \
	  { echo "signoff-schedule-case: the run with no memory for its own peak failed for another reason"; exit 1; }
	@echo "signoff-schedule-case: the failed, killed, partial and unstarted runs rejected as they must be"

# PROJECT SCRIPTS
# The simulations, drop report and closure report of each configuration's final layout
# and sign-off run, and its equivalence and cases
signoff-scripts-xpdr:
	$(MAKE) scan-sim xcheck xcheck-case NETLIST=$(BUILD)/final/$(DESIGN_TOP).v
	$(MAKE) ir-report IR_DIR=$(SIGNOFF_OUT)/xpdr/ir
	$(MAKE) closure
	$(MAKE) scan-irq-case NETLIST=$(BUILD)/final/$(DESIGN_TOP).v
	$(MAKE) check-floorplan check-floorplan-case
	$(MAKE) final-equiv irq-arrivals corner-timing timing-bar-case held-nets-case
	$(MAKE) rates-bench rates-bench-case
	$(MAKE) irq-arrivals-case

# The grade keeps its own clk and MBIST constraints in the closure report.
signoff-scripts-xpdr_125:
	$(MAKE) scan-sim xcheck xcheck-case NETLIST=$(GRADE_FLOW)/final/$(DESIGN_TOP).v SCAN_REPORT=$(GRADE_FLOW)/reports/scan_chains.txt \
	  SIM_BUILD=build/testsims/grade RTL_FILES="$(GRADE_RTL)"
	$(MAKE) ir-report IR_DIR=$(GRADE_SIGNOFF_OUT)/ir FINAL_DEF=$(GRADE_FLOW)/final/$(DESIGN_TOP).def IR_OUT=build/ir_125
	$(MAKE) closure CLOSURE_BUILD=$(GRADE_BUILD) CLOSURE_SIGNOFF=$(GRADE_SIGNOFF_OUT) CLOSURE_OUT=build/reports/closure_125 \
	  CLOSURE_FLAGS="--sdc func=constraints/xpdr125_func.sdc --sdc mbist=constraints/xpdr125_mbist.sdc"
	$(MAKE) scan-irq-case NETLIST=$(GRADE_FLOW)/final/$(DESIGN_TOP).v SCAN_REPORT=$(GRADE_FLOW)/reports/scan_chains.txt \
	  SIM_BUILD=build/testsims/grade
	$(MAKE) grade-equiv grade-irq-arrivals grade-corner-timing grade-timing-bar-case grade-closure-case
	$(MAKE) grade-bench-115 grade-bench-83 grade-bench-case grade-bist-enable-case
	$(MAKE) grade-mbist-enable grade-mbist-enable-case grade-held-nets-case
	$(MAKE) rates-bench RATES_SOURCE=$(GRADE_SRC) RATES_FLAGS=+period_ns=8.0 RATES_OUT=build/testsims/rates_125
	$(MAKE) irq-arrivals-case IRQ_BUILD=$(GRADE_FLOW) IRQ_SIGNOFF=$(GRADE_SIGNOFF_OUT) IRQ_SDC=constraints/xpdr125_func.sdc

# The derivative keeps its own constraints in the closure report, like the grade.
signoff-scripts-xpdr_4link:
	$(MAKE) scan-sim xcheck xcheck-case NETLIST=$(DERIVATIVE_FLOW)/final/$(DESIGN_TOP).v \
	  SCAN_REPORT=$(DERIVATIVE_FLOW)/reports/scan_chains.txt SIM_BUILD=build/testsims/derivative RTL_FILES="$(DERIVATIVE_RTL)"
	$(MAKE) ir-report IR_DIR=$(DERIVATIVE_SIGNOFF_OUT)/ir FINAL_DEF=$(DERIVATIVE_FLOW)/final/$(DESIGN_TOP).def IR_OUT=build/ir_4link
	$(MAKE) closure CLOSURE_BUILD=$(DERIVATIVE_BUILD) CLOSURE_SIGNOFF=$(DERIVATIVE_SIGNOFF_OUT) CLOSURE_OUT=build/reports/closure_4link \
	  CLOSURE_FLAGS="--sdc func=constraints/xpdr4link_func.sdc --sdc mbist=constraints/xpdr4link_mbist.sdc"
	$(MAKE) scan-irq-case NETLIST=$(DERIVATIVE_FLOW)/final/$(DESIGN_TOP).v SCAN_REPORT=$(DERIVATIVE_FLOW)/reports/scan_chains.txt \
	  SIM_BUILD=build/testsims/derivative
	$(MAKE) derivative-check-floorplan
	$(MAKE) derivative-equiv derivative-irq-arrivals derivative-corner-timing derivative-timing-bar-case derivative-regions derivative-regions-case
	$(MAKE) derivative-bench-r12 derivative-bench-case derivative-bist-enable-case
	$(MAKE) derivative-mbist-enable derivative-mbist-enable-case derivative-held-nets-case
	$(MAKE) rates-bench RATES_SOURCE=$(DERIVATIVE_SRC) RATES_OUT=build/testsims/rates_4link
	$(MAKE) irq-arrivals-case IRQ_BUILD=$(DERIVATIVE_FLOW) IRQ_SIGNOFF=$(DERIVATIVE_SIGNOFF_OUT) IRQ_SDC=constraints/xpdr4link_func.sdc

# HAND-OFF FOLDER
# Every view for chip integration in one folder, with a manifest of sizes and checksums.
# The timing reports, the slack summary and the drop maps come from the last whole
# sign-off run, which must have read this layout and these constraints, so make signoff
# goes first. The three-link layout is the default, and with it the derivative's views go
# to build/handoff_4link; HANDOFF_LEVEL=grade takes the 125 MHz grade's, with its views
# and timing at 8.0 ns, and HANDOFF_LEVEL=derivative the four-link derivative's.
HANDOFF := build/handoff
HANDOFF_LEVEL ?= release
ifeq ($(HANDOFF_LEVEL),release)
HANDOFF_FLOW = $(BUILD)
HANDOFF_SIGNOFF = $(SIGNOFF_OUT)/xpdr
HANDOFF_VIEWS = views
HANDOFF_IR_MAKE = IR_DIR=$(SIGNOFF_OUT)/xpdr/ir IR_OUT=build/ir
HANDOFF_IR = build/ir
else ifeq ($(HANDOFF_LEVEL),grade)
HANDOFF_FLOW = $(GRADE_FLOW)
HANDOFF_SIGNOFF = $(GRADE_SIGNOFF_OUT)
HANDOFF_VIEWS = grade-views
HANDOFF_IR_MAKE = IR_DIR=$(GRADE_SIGNOFF_OUT)/ir FINAL_DEF=$(GRADE_FLOW)/final/$(DESIGN_TOP).def IR_OUT=build/ir_125
HANDOFF_IR = build/ir_125
HANDOFF_RUN_FLAGS = --sdc func=constraints/xpdr125_func.sdc --sdc mbist=constraints/xpdr125_mbist.sdc
else ifeq ($(HANDOFF_LEVEL),derivative)
HANDOFF_FLOW = $(DERIVATIVE_FLOW)
HANDOFF_SIGNOFF = $(DERIVATIVE_SIGNOFF_OUT)
HANDOFF_VIEWS = derivative-views
HANDOFF_IR_MAKE = IR_DIR=$(DERIVATIVE_SIGNOFF_OUT)/ir FINAL_DEF=$(DERIVATIVE_FLOW)/final/$(DESIGN_TOP).def IR_OUT=build/ir_4link
HANDOFF_IR = build/ir_4link
HANDOFF_RUN_FLAGS = --sdc func=constraints/xpdr4link_func.sdc --sdc mbist=constraints/xpdr4link_mbist.sdc
else
$(error HANDOFF_LEVEL is release, grade or derivative, not $(HANDOFF_LEVEL))
endif
HANDOFF_RUN = python3 scripts/handoff.py --top $(DESIGN_TOP) --view-corners slow typ fast \
  --modes func shift mbist --timing-corners slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C $(HANDOFF_RUN_FLAGS)

.PHONY: handoff handoff-case

handoff: $(HANDOFF_VIEWS)
	@test -s $(HANDOFF_SIGNOFF)/report.json || \
	  { echo "handoff: no sign-off run in $(HANDOFF_SIGNOFF); run make signoff first"; exit 1; }
	$(MAKE) ir-report $(HANDOFF_IR_MAKE)
	$(HANDOFF_RUN) --flow $(HANDOFF_FLOW) --signoff $(HANDOFF_SIGNOFF) --ir $(HANDOFF_IR) --out $(HANDOFF)
	$(if $(filter release,$(HANDOFF_LEVEL)),$(MAKE) handoff HANDOFF_LEVEL=derivative HANDOFF=$(HANDOFF)_4link)

# The hand-off must fail on a missing timing model, and on a sign-off run that read
# another layout (here the routed DEF stands in for the final one).
HANDOFF_CASE := build/handoff_case

handoff-case: handoff
	@rm -rf $(HANDOFF_CASE)
	@mkdir -p $(HANDOFF_CASE)/flow/final $(HANDOFF_CASE)/flow/views $(HANDOFF_CASE)/flow/reports
	@for file in $(HANDOFF_FLOW)/final/* $(HANDOFF_FLOW)/views/* $(HANDOFF_FLOW)/reports/scan_chains.txt; do \
	  ln -s $(CURDIR)/$$file $(HANDOFF_CASE)/flow/$${file#$(HANDOFF_FLOW)/}; done
	@rm $(HANDOFF_CASE)/flow/views/$(DESIGN_TOP)_fast.lib
	@if $(HANDOFF_RUN) --flow $(HANDOFF_CASE)/flow --signoff $(HANDOFF_SIGNOFF) --ir $(HANDOFF_IR) \
	    --out $(HANDOFF_CASE)/missing > $(HANDOFF_CASE)/missing.log 2>&1; then \
	  echo "handoff-case: the missing timing model passed"; exit 1; fi
	@grep -q '^handoff: FAIL 1 views missing .*_fast.lib' $(HANDOFF_CASE)/missing.log || \
	  { cat $(HANDOFF_CASE)/missing.log; echo "handoff-case: the run failed, but not on the timing model"; exit 1; }
	@ln -s $(CURDIR)/$(HANDOFF_FLOW)/views/$(DESIGN_TOP)_fast.lib $(HANDOFF_CASE)/flow/views/
	@ln -sf $(CURDIR)/$(BUILD)/route.def $(HANDOFF_CASE)/flow/final/$(DESIGN_TOP).def
	@if $(HANDOFF_RUN) --flow $(HANDOFF_CASE)/flow --signoff $(HANDOFF_SIGNOFF) --ir $(HANDOFF_IR) \
	    --out $(HANDOFF_CASE)/stale > $(HANDOFF_CASE)/stale.log 2>&1; then \
	  echo "handoff-case: the other layout passed"; exit 1; fi
	@grep -q '^handoff: FAIL .*$(DESIGN_TOP).def differs' $(HANDOFF_CASE)/stale.log || \
	  { cat $(HANDOFF_CASE)/stale.log; echo "handoff-case: the run failed, but not on the layout"; exit 1; }
	@echo "handoff-case: both rejected as they must be"


# THE 125 MHZ GRADE
# Release 1.2's function laid out anew from synthesis with clk and MBIST at 8.0 ns. Its
# sources are the project's with the grade's own patches on top, and its layout runs the
# stages above in a build folder of its own, with the settings of flow/xpdr125.
GRADE := grade
GRADE_BUILD := build/grade
GRADE_SRC := $(GRADE_BUILD)/src
GRADE_FLOW := $(GRADE_BUILD)/flow
GRADE_PATCHES := $(BENCH_PATCHES) $(GRADE)/bench.patch $(wildcard $(GRADE)/rtl.patch) $(GRADE)/design.patch
GRADE_RTL := $(addprefix $(GRADE_SRC)/,$(RTL_FILES))
GRADE_CONFIG := signoff/xpdr_125.toml
GRADE_SIGNOFF_OUT := $(SIGNOFF_OUT)/xpdr_125
GRADE_VARS = BUILD=$(GRADE_FLOW) FLOW_DESIGN=flow/xpdr125 SDC=constraints/xpdr125_func.sdc RTL_FILES="$(GRADE_RTL)"
GRADE_STAGES := synth floorplan place cts route final-layout finish views check-floorplan flow-ci

.PHONY: grade-source $(addprefix grade-,$(GRADE_STAGES))

grade-source:
	$(call stage,grade_source,$(RTL_FILES) model/xpdr_model_pkg.sv $(wildcard tb/*.sv) design.json \
	  $(GRADE_PATCHES) scripts/eco_source.py,,$(GRADE_SRC)/design.json, \
	  python3 scripts/eco_source.py --out $(GRADE_SRC) $(GRADE_PATCHES))

$(addprefix grade-,$(GRADE_STAGES)): grade-source
	$(MAKE) $(patsubst grade-%,%,$@) $(GRADE_VARS)


# IRQ ARRIVALS
# The earliest and latest arrival at irq from each register behind it, on a finished
# layout with the sign-off's parasitics, one corner a session. IRQ_BUILD names the
# layout's build folder and IRQ_SIGNOFF the sign-off's folder for it. The defaults are
# the three-link layout's, and grade-irq-arrivals takes the 125 MHz grade's.
IRQ_BUILD ?= $(BUILD)
IRQ_SIGNOFF ?= $(SIGNOFF_OUT)/xpdr
IRQ_SDC ?= $(SDC)
IRQ_OUT ?= build/reports/irq
IRQ_CASE := build/irq_case
# $(1) layout, $(2) parasitics, $(3) corner, $(4) report and log without their suffix
IRQ_RUN = env IRQ_LAYOUT=$(1) IRQ_SPEF=$(2) IRQ_CORNER=$(3) IRQ_SDC=$(IRQ_SDC) IRQ_REPORT=$(4).rpt \
  $(PNR_RUN) flow/lib/irq_arrivals.tcl > $(4).log 2>&1

.PHONY: irq-arrivals irq-arrivals-case grade-irq-arrivals

irq-arrivals:
	@mkdir -p $(IRQ_OUT)
	@$(call IRQ_RUN,$(IRQ_BUILD)/final/$(DESIGN_TOP).odb,$(IRQ_SIGNOFF)/parasitics/slow_1p08V_125C.spef,slow,$(IRQ_OUT)/irq_slow) || \
	  { tail -3 $(IRQ_OUT)/irq_slow.log; exit 1; }
	@$(call IRQ_RUN,$(IRQ_BUILD)/final/$(DESIGN_TOP).odb,$(IRQ_SIGNOFF)/parasitics/fast_1p32V_m40C.spef,fast,$(IRQ_OUT)/irq_fast) || \
	  { tail -3 $(IRQ_OUT)/irq_fast.log; exit 1; }
	@{ cat $(IRQ_OUT)/irq_slow.rpt; echo; cat $(IRQ_OUT)/irq_fast.rpt; } > $(IRQ_OUT)/irq_arrivals.rpt
	@grep -h '^spread' $(IRQ_OUT)/irq_arrivals.rpt
	@echo "irq-arrivals: report in $(IRQ_OUT)/irq_arrivals.rpt"

# The report must refuse missing parasitics, and a layout whose irq pad is fed by a tie
# cell, so that no register reaches the port.
irq-arrivals-case:
	@rm -rf $(IRQ_CASE) && mkdir -p $(IRQ_CASE)
	@if $(call IRQ_RUN,$(IRQ_BUILD)/final/$(DESIGN_TOP).odb,$(IRQ_CASE)/missing.spef,slow,$(IRQ_CASE)/missing_spef); then \
	  echo "irq-arrivals-case: the missing parasitics passed"; exit 1; fi
	@grep -q '^IRQ-FAIL: missing or empty: .*missing.spef' $(IRQ_CASE)/missing_spef.log || \
	  { tail -3 $(IRQ_CASE)/missing_spef.log; echo "irq-arrivals-case: the run failed, but not on the parasitics"; exit 1; }
	@env IRQ_LAYOUT=$(IRQ_BUILD)/final/$(DESIGN_TOP).odb IRQ_CASE_LAYOUT=$(IRQ_CASE)/irq_tied.odb \
	  $(PNR_RUN) tests/cases/irq/tie_irq.tcl > $(IRQ_CASE)/irq_tied_layout.log 2>&1 || \
	  { tail -3 $(IRQ_CASE)/irq_tied_layout.log; exit 1; }
	@if $(call IRQ_RUN,$(IRQ_CASE)/irq_tied.odb,$(IRQ_SIGNOFF)/parasitics/slow_1p08V_125C.spef,slow,$(IRQ_CASE)/irq_tied); then \
	  echo "irq-arrivals-case: irq fed by a tie cell passed"; exit 1; fi
	@grep -q '^IRQ-FAIL: no register reaches irq' $(IRQ_CASE)/irq_tied.log || \
	  { tail -3 $(IRQ_CASE)/irq_tied.log; echo "irq-arrivals-case: the run failed, but not on the missing sources"; exit 1; }
	@rm -f $(IRQ_CASE)/irq_tied.odb
	@echo "irq-arrivals-case: both rejected as they must be"

grade-irq-arrivals:
	$(MAKE) irq-arrivals IRQ_BUILD=$(GRADE_FLOW) IRQ_SIGNOFF=$(GRADE_SIGNOFF_OUT) \
	  IRQ_SDC=constraints/xpdr125_func.sdc IRQ_OUT=build/reports/irq_125

# The grade's final netlist against its RTL. The hints are the grade's own synthesis.
grade-equiv: grade-final-layout
	env TOP=$(DESIGN_TOP) RTL_FILES="$(GRADE_RTL)" $(EQUIV_SCRIPT) $(GRADE_BUILD)/equiv \
	  $(GRADE_FLOW)/final/$(DESIGN_TOP).v $(GRADE_FLOW)/synth/stages

# Lock, design and the locked bench at 8.0 ns, from the sources alone; front adds the
# mutants and coverage.
grade-ci: grade-source tables
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/grade_ci

grade-front: grade-source tables
	signoff run $(GRADE_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/grade_front

.PHONY: grade-equiv grade-ci grade-front

# THE GRADE'S BENCH SCHEDULE
# grade/bench.patch places irq_sources' planned writes and its MBIST sample count from
# +period_ns. At 8.695 ns on the three-link sources its irq_sources log must equal the
# locked bench's, the simulator's closing lines aside. At 8.3 ns, where the locked run
# had one error, the grade's sources must pass, and at 8.0 ns the RTL without ECO 2's
# irq change (ECO2_OFF, irq from the results-ready flag alone) must fail.
GRADE_BENCH := $(GRADE_BUILD)/bench
GRADE_BENCH_PATCH ?= $(GRADE)/bench.patch
GRADE_BENCH_LOG = $(1)/bench/run.test=irq_sources.log
GRADE_BENCH_TRIM = grep -v '^- '
ECO2_OFF := tests/cases/irq_results_only/rtl.patch

.PHONY: grade-bench-115 grade-bench-83 grade-bench-case

grade-bench-115: source tables
	@rm -rf $(GRADE_BENCH)/src115 && mkdir -p $(GRADE_BENCH)
	@python3 scripts/eco_source.py --out $(GRADE_BENCH)/src115 $(BENCH_PATCHES) $(GRADE_BENCH_PATCH)
	signoff run $(SIGNOFF_CONFIG) --only bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/grade_bench_locked115 \
	  > $(GRADE_BENCH)/locked115.log 2>&1 || { tail -5 $(GRADE_BENCH)/locked115.log; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -D source=$(GRADE_BENCH)/src115 --only bench -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/grade_bench115 > $(GRADE_BENCH)/patched115.log 2>&1 || { tail -5 $(GRADE_BENCH)/patched115.log; exit 1; }
	@$(GRADE_BENCH_TRIM) $(call GRADE_BENCH_LOG,$(SIGNOFF_OUT)/grade_bench_locked115) > $(GRADE_BENCH)/irq_locked115.log
	@$(GRADE_BENCH_TRIM) $(call GRADE_BENCH_LOG,$(SIGNOFF_OUT)/grade_bench115) > $(GRADE_BENCH)/irq_patched115.log
	@test $$(grep -c '^irq case from cycle' $(GRADE_BENCH)/irq_locked115.log) -ge 40 || \
	  { echo "grade-bench-115: the locked run's log has no irq cases"; exit 1; }
	@diff $(GRADE_BENCH)/irq_locked115.log $(GRADE_BENCH)/irq_patched115.log > $(GRADE_BENCH)/irq115.diff || \
	  { head -20 $(GRADE_BENCH)/irq115.diff; echo "grade-bench-115: the patched irq_sources log differs at 8.695 ns"; exit 1; }
	@echo "grade-bench-115: irq_sources logs equal at 8.695 ns ($$(wc -l < $(GRADE_BENCH)/irq_patched115.log) lines)"

grade-bench-83: grade-source tables
	@rm -rf $(GRADE_BENCH)/src83 && mkdir -p $(GRADE_BENCH)
	@cp -r $(GRADE_SRC) $(GRADE_BENCH)/src83
	@python3 -c "import json, sys; path = sys.argv[1]; design = json.load(open(path)); \
	  clock = [c for c in design['clocks'] if c['port'] == 'clk'][0]; clock['period_ns'] = clock['target_ns'] = 8.3; \
	  design['files'] = [f.replace('$(GRADE_SRC)/', '$(GRADE_BENCH)/src83/') for f in design['files']]; \
	  design['bench']['files'] = [f.replace('$(GRADE_SRC)/', '$(GRADE_BENCH)/src83/') for f in design['bench']['files']]; \
	  design['model'] = design['model'].replace('$(GRADE_SRC)/', '$(GRADE_BENCH)/src83/'); \
	  open(path, 'w').write(json.dumps(design, indent=2) + '\n')" $(GRADE_BENCH)/src83/design.json
	@! grep -q '$(GRADE_SRC)/' $(GRADE_BENCH)/src83/design.json || { echo "grade-bench-83: the copy names the grade's sources"; exit 1; }
	signoff run $(GRADE_CONFIG) -D source=$(GRADE_BENCH)/src83 --only bench -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/grade_bench83 > $(GRADE_BENCH)/bench83.log 2>&1 || { tail -5 $(GRADE_BENCH)/bench83.log; exit 1; }
	@grep -q '+period_ns=8.3' $(SIGNOFF_OUT)/grade_bench83/bench/run.test=irq_sources.log.cmd || \
	  { echo "grade-bench-83: irq_sources did not run at 8.3 ns"; exit 1; }
	@echo "grade-bench-83: the grade's bench passes at 8.3 ns"

grade-bench-case: tables
	@rm -rf $(GRADE_BENCH)/case11 && mkdir -p $(GRADE_BENCH)
	@python3 scripts/eco_source.py --out $(GRADE_BENCH)/case11 $(ECO2_OFF) $(BENCH_PATCHES) $(GRADE)/bench.patch $(GRADE)/design.patch
	@if signoff run $(GRADE_CONFIG) -D source=$(GRADE_BENCH)/case11 --only bench -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/grade_bench_case > $(GRADE_BENCH)/case11.log 2>&1; then \
	  echo "grade-bench-case: the grade's bench passed on the RTL without ECO 2's change at 8.0 ns"; exit 1; fi
	@grep -E 'FAIL|irq' $(GRADE_BENCH)/case11.log | head -20
	@grep -q 'FAIL.*bench' $(GRADE_BENCH)/case11.log || \
	  { echo "grade-bench-case: the run failed, but not in the bench"; exit 1; }
	@echo "grade-bench-case: the RTL without ECO 2's change fails the grade's bench at 8.0 ns, as it must"

# The flow's corner timing of the grade's final layout against its sign-off run.
grade-corner-timing:
	$(MAKE) corner-timing CORNER_LAYOUT=$(GRADE_BUILD) CORNER_SIGNOFF=$(GRADE_SIGNOFF_OUT) \
	  CORNER_CAUSES=$(GRADE)/corner_causes.tsv CORNER_OUT=build/reports/corner_timing_125 \
	  CORNER_FLAGS="--sdc func=constraints/xpdr125_func.sdc --sdc mbist=constraints/xpdr125_mbist.sdc"

.PHONY: grade-corner-timing

# The grade's final layout.
picture-grade: grade-finish
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(GRADE_FLOW)/final/$(DESIGN_TOP).def \
	  PICTURE_WIDTH=800 PICTURE_FILE=doc/img/layout_final_125.png \
	  openroad -no_splash -exit flow/lib/picture.tcl

.PHONY: picture-grade

# The timing bar must stop the grade's placement stage when it is set above the slack.
grade-timing-bar-case: grade-place
	@rm -rf $(GRADE_BUILD)/timing_bar_case && mkdir -p $(GRADE_BUILD)/timing_bar_case
	@if env BUILD_DIR=$(CURDIR)/$(GRADE_BUILD)/timing_bar_case FLOW_DESIGN=flow/xpdr125 CASE_DB=$(GRADE_FLOW)/place.odb \
	    $(PNR_RUN) tests/cases/timing_bar.tcl > $(GRADE_BUILD)/timing_bar_case/case.log 2>&1; then \
	  echo "grade-timing-bar-case: the placement under the bar passed"; exit 1; fi
	@grep -q '^FLOW-FAIL: timing_bar: worst setup .* against 4.000 ns' $(GRADE_BUILD)/timing_bar_case/case.log || \
	  { tail -5 $(GRADE_BUILD)/timing_bar_case/case.log; echo "grade-timing-bar-case: the stage failed, but not on the bar"; exit 1; }
	@grep '^FLOW-FAIL' $(GRADE_BUILD)/timing_bar_case/case.log
	@echo "grade-timing-bar-case: the placement under the bar stopped as it must"

.PHONY: grade-timing-bar-case

# The repair of held nets must stop the stage when no mode holds a net, rather than
# pass with nothing repaired.
grade-held-nets-case: grade-cts
	@rm -rf $(GRADE_BUILD)/held_nets_case && mkdir -p $(GRADE_BUILD)/held_nets_case
	@grep -v '^set_case_analysis' constraints/xpdr125_func.sdc > $(GRADE_BUILD)/held_nets_case/no_case.sdc
	@! cmp -s constraints/xpdr125_func.sdc $(GRADE_BUILD)/held_nets_case/no_case.sdc || \
	  { echo "grade-held-nets-case: the constraints were not changed"; exit 1; }
	@if env BUILD_DIR=$(CURDIR)/$(GRADE_BUILD)/held_nets_case FLOW_DESIGN=flow/xpdr125 CASE_DB=$(GRADE_FLOW)/cts.odb \
	    CASE_SDC=$(GRADE_BUILD)/held_nets_case/no_case.sdc \
	    $(PNR_RUN) tests/cases/held_nets.tcl > $(GRADE_BUILD)/held_nets_case/case.log 2>&1; then \
	  echo "grade-held-nets-case: the repair without held nets passed"; exit 1; fi
	@grep -q '^FLOW-FAIL: held nets: no mode sets case analysis' $(GRADE_BUILD)/held_nets_case/case.log || \
	  { tail -5 $(GRADE_BUILD)/held_nets_case/case.log; echo "grade-held-nets-case: the run failed, but not on the held nets"; exit 1; }
	@echo "grade-held-nets-case: the repair refused as it must"

.PHONY: grade-held-nets-case

# STRICTER ANTENNA DECK
# The kit's antenna deck counts a diode that only a higher metal joins, so it passes
# most faults on nets into the SRAMs, whose abstracts carry no antenna values. A copy
# made at run time counts a diode only on the layers that already join it; the grade's
# GDS must give no marker. It runs on one core per deck thread for about an hour. The
# deck takes a relative report path from the layout's folder, so both paths are absolute.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_THREADS ?= 3
ANTENNA_FLOW ?= $(GRADE_FLOW)
ANTENNA_OUT ?= $(GRADE_BUILD)/antenna_strict

grade-antenna-strict: grade-finish
	$(MAKE) antenna-strict

derivative-antenna-strict: derivative-finish
	$(MAKE) antenna-strict ANTENNA_FLOW=$(DERIVATIVE_FLOW) ANTENNA_OUT=$(DERIVATIVE_BUILD)/antenna_strict

antenna-strict:
	@mkdir -p $(ANTENNA_OUT)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_OUT)/strict.drc
	@! cmp -s $(ANTENNA_DECKS)/antenna.drc $(ANTENNA_OUT)/strict.drc || { echo "antenna-strict: the deck was not changed"; exit 1; }
	@rm -f $(ANTENNA_OUT)/antenna.lyrdb
	klayout -b -r $(ANTENNA_OUT)/strict.drc -rd input=$(abspath $(ANTENNA_FLOW)/final/$(DESIGN_TOP).gds) -rd topcell=$(DESIGN_TOP) \
	  -rd threads=$(ANTENNA_THREADS) -rd report=$(abspath $(ANTENNA_OUT)/antenna.lyrdb) > $(ANTENNA_OUT)/antenna.log 2>&1
	python3 scripts/antenna_markers.py $(ANTENNA_OUT)/antenna.lyrdb

# The count must fail on a report with one marker.
antenna-markers-case:
	@if python3 scripts/antenna_markers.py tests/cases/antenna/one_marker.lyrdb > build/antenna_case.log 2>&1; then \
	  echo "antenna-markers-case: the marker passed"; exit 1; fi
	@grep -q '^antenna markers: 1 in 2 rule categories' build/antenna_case.log || \
	  { echo "antenna-markers-case: the count failed for another reason"; exit 1; }
	@echo "antenna-markers-case: the marker rejected as it must be"

.PHONY: grade-antenna-strict derivative-antenna-strict antenna-strict antenna-markers-case

# TOPMETAL2 SPACING
# The kit's rule TM2.bR: beside a TopMetal2 line wider than 5.0 um, no other TopMetal2
# shape within 5.0 um over a parallel run of more than 50 um. The kit's deck, which the
# sign-off runs with its recommended rules, gives no marker of it on the case's 3.0 um pair
# nor on release 1.3's ring, so scripts/topmetal2_spacing.drc checks it, drawn metal and
# fill together. The sign-off runs it on each configuration's GDS as one of the project's own
# decks (item own/topmetal2_spacing/TM2.bR); this target runs it alone on a final GDS and
# fails on any marker. TM2_FLOW names the layout's build folder.
TM2_THREADS ?= 4
TM2_FLOW ?= $(BUILD)
TM2_OUT ?= build/reports/topmetal2
TM2_CASE := build/topmetal2_case
# $(1) GDS, $(2) top cell, $(3) report and log without their suffix
TM2_RUN = klayout -b -r scripts/topmetal2_spacing.drc -rd input=$(1) -rd topcell=$(2) -rd report=$(3).lyrdb \
  -rd threads=$(TM2_THREADS) > $(3).log 2>&1 && grep -q '^topmetal2 spacing: [0-9]* wide parts, 0 markers$$' $(3).log

topmetal2-spacing:
	@mkdir -p $(TM2_OUT)
	@$(call TM2_RUN,$(TM2_FLOW)/final/$(DESIGN_TOP).gds,$(DESIGN_TOP),$(TM2_OUT)/topmetal2) || \
	  { grep -E '^(topmetal2 spacing|TM2.bR marker|ERROR)' $(TM2_OUT)/topmetal2.log; \
	    echo "topmetal2-spacing: $(TM2_FLOW)/final/$(DESIGN_TOP).gds failed, log in $(TM2_OUT)/topmetal2.log"; exit 1; }
	@grep -E '^topmetal2 spacing' $(TM2_OUT)/topmetal2.log

grade-topmetal2-spacing: grade-finish
	$(MAKE) topmetal2-spacing TM2_FLOW=$(GRADE_FLOW) TM2_OUT=build/reports/topmetal2_125

derivative-topmetal2-spacing: derivative-finish
	$(MAKE) topmetal2-spacing TM2_FLOW=$(DERIVATIVE_FLOW) TM2_OUT=build/reports/topmetal2_4link

# The check must fail on two 10 um lines 3.0 um apart, with one marker, pass them 5.0 um
# apart, and fail on a layout with no line wider than 5.0 um.
topmetal2-spacing-case:
	@rm -rf $(TM2_CASE) && mkdir -p $(TM2_CASE)
	@for case in bad:3.0:10.0 good:5.0:10.0 narrow:3.0:5.0; do set -- $$(echo $$case | tr : ' '); \
	  klayout -b -r tests/cases/topmetal2/make_case.py -rd output=$(CURDIR)/$(TM2_CASE)/$$1.gds \
	    -rd space=$$2 -rd width=$$3 || exit 1; done
	@if $(call TM2_RUN,$(TM2_CASE)/bad.gds,tm2_case,$(TM2_CASE)/bad); then \
	  echo "topmetal2-spacing-case: the 3.0 um pair passed"; exit 1; fi
	@grep -q '^topmetal2 spacing: 2 wide parts, 1 markers' $(TM2_CASE)/bad.log && \
	  grep -q '^TM2.bR marker at (100.00, 11.50)' $(TM2_CASE)/bad.log || \
	  { tail -5 $(TM2_CASE)/bad.log; echo "topmetal2-spacing-case: the 3.0 um pair failed, but not on its marker"; exit 1; }
	@$(call TM2_RUN,$(TM2_CASE)/good.gds,tm2_case,$(TM2_CASE)/good) || \
	  { tail -5 $(TM2_CASE)/good.log; echo "topmetal2-spacing-case: the 5.0 um pair failed"; exit 1; }
	@if $(call TM2_RUN,$(TM2_CASE)/narrow.gds,tm2_case,$(TM2_CASE)/narrow); then \
	  echo "topmetal2-spacing-case: a layout with no wide line passed"; exit 1; fi
	@grep -q 'no TopMetal2 line wider than 5.0 um' $(TM2_CASE)/narrow.log || \
	  { tail -5 $(TM2_CASE)/narrow.log; echo "topmetal2-spacing-case: the narrow lines failed for another reason"; exit 1; }
	@echo "topmetal2-spacing-case: the 3.0 um pair and the narrow lines rejected and the 5.0 um pair passed, as they must be"

.PHONY: topmetal2-spacing grade-topmetal2-spacing derivative-topmetal2-spacing topmetal2-spacing-case

# The closure report must reject a bound longer than the period inside clk on the
# grade's layout, while the grade's 2 ns synchronizer bounds, which tighten, and the
# 16 ns bound on MBIST's enable, whose A_BIST_EN pins have no timing check, pass.
grade-closure-case:
	@mkdir -p build/reports
	@if python3 scripts/closure_report.py --build $(GRADE_BUILD) --run "$(PNR_RUN)" --no-match '$(PNR_NO_MATCH)' \
	    --out build/reports/closure_case_125 --modes func --corners slow \
	    --clock-mode none --sdc func=tests/cases/same_clock_loose_bound.sdc > build/reports/closure_case_125.log 2>&1; then \
	  echo "grade-closure-case: the loose bound passed"; exit 1; fi
	@grep -q '^FAIL same-clock func slow' build/reports/closure_case_125.log && \
	  test $$(tail -n +2 build/reports/closure_case_125/func_slow/violations.tsv | wc -l) -eq 1 && \
	  grep -q 'link_select\[9\].*host_rdata\[10\].*	clk	data$$' build/reports/closure_case_125/func_slow/violations.tsv || \
	  { echo "grade-closure-case: the run failed, but not on the loose bound alone"; exit 1; }
	@echo "grade-closure-case: the loose bound rejected as it must be"

.PHONY: grade-closure-case

# The grade's RTL with LEAVE cut to one cycle, so the MBIST enable falls right after the
# last March access. The bench's mbist run must stop on the enable assertion. The bench
# runs whole, because the sign-off runs no single test.
GRADE_BIST_CASE := $(GRADE_BUILD)/bist_enable_case
GRADE_BIST_CASE_OUT := $(SIGNOFF_OUT)/grade_bist_enable_case
GRADE_BIST_CASE_PATCH ?= tests/cases/bist_enable/short_leave.patch

grade-bist-enable-case: tables
	@python3 scripts/eco_source.py --out $(GRADE_BIST_CASE) $(GRADE_PATCHES) $(GRADE_BIST_CASE_PATCH)
	@if signoff run $(GRADE_CONFIG) -D source=$(GRADE_BIST_CASE) --only bench -j 3 --out $(GRADE_BIST_CASE_OUT) \
	    > $(GRADE_BUILD)/bist_enable_case.log 2>&1; then \
	  echo "grade-bist-enable-case: the short LEAVE passed the bench"; exit 1; fi
	@grep -q 'Assertion failed.*MBIST enable changed within two cycles of a macro access' \
	    $(GRADE_BIST_CASE_OUT)/bench/run.test=mbist.log || \
	  { tail -5 $(GRADE_BUILD)/bist_enable_case.log; \
	    echo "grade-bist-enable-case: the bench failed, but not on the enable assertion in the mbist run"; exit 1; }
	@grep -h 'MBIST enable changed' $(GRADE_BIST_CASE_OUT)/bench/run.test=mbist.log | head -3
	@echo "grade-bist-enable-case: the short LEAVE stopped on the enable assertion, as it must"

.PHONY: grade-bist-enable-case

# MBIST ENABLE
# The arrival of MBIST's enable at the six A_BIST_EN pins of the grade's finished layout,
# with the sign-off's parasitics, at the slow and fast corners, against the bound of the
# grade's constraints. MBIST_BUILD names the layout's flow folder and MBIST_SIGNOFF the
# sign-off's folder for it.
MBIST_BUILD ?= $(GRADE_FLOW)
MBIST_SIGNOFF ?= $(GRADE_SIGNOFF_OUT)
MBIST_OUT ?= build/reports/mbist_enable_125
MBIST_SDC_FILE ?= constraints/xpdr125_mbist.sdc
MBIST_FUNC_SDC ?= constraints/xpdr125_func.sdc
MBIST_BOUND ?= 16.0
MBIST_MACROS ?= 6
MBIST_CASE := build/mbist_enable_case
# $(1) parasitics, $(2) corner, $(3) constraints, $(4) report and log without their suffix
MBIST_RUN = env MBIST_LAYOUT=$(MBIST_BUILD)/final/$(DESIGN_TOP).odb MBIST_SPEF=$(1) MBIST_CORNER=$(2) \
  MBIST_SDC=$(3) MBIST_REPORT=$(4).rpt MBIST_MACROS=$(MBIST_MACROS) $(PNR_RUN) scripts/mbist_enable.tcl > $(4).log 2>&1

grade-mbist-enable:
	@mkdir -p $(MBIST_OUT)
	@$(call MBIST_RUN,$(MBIST_SIGNOFF)/parasitics/slow_1p08V_125C.spef,slow,$(MBIST_SDC_FILE),$(MBIST_OUT)/enable_slow) || \
	  { tail -3 $(MBIST_OUT)/enable_slow.log; exit 1; }
	@$(call MBIST_RUN,$(MBIST_SIGNOFF)/parasitics/fast_1p32V_m40C.spef,fast,$(MBIST_SDC_FILE),$(MBIST_OUT)/enable_fast) || \
	  { tail -3 $(MBIST_OUT)/enable_fast.log; exit 1; }
	@grep -h '^worst slack' $(MBIST_OUT)/enable_slow.rpt $(MBIST_OUT)/enable_fast.rpt
	@echo "grade-mbist-enable: reports in $(MBIST_OUT)"

# The report must refuse missing parasitics, and a bound of 2 ns, which the enable's
# arrival breaks.
grade-mbist-enable-case:
	@rm -rf $(MBIST_CASE) && mkdir -p $(MBIST_CASE)
	@if $(call MBIST_RUN,$(MBIST_CASE)/missing.spef,slow,$(MBIST_SDC_FILE),$(MBIST_CASE)/missing_spef); then \
	  echo "grade-mbist-enable-case: the missing parasitics passed"; exit 1; fi
	@grep -q '^MBIST-FAIL: missing or empty: .*missing.spef' $(MBIST_CASE)/missing_spef.log || \
	  { tail -3 $(MBIST_CASE)/missing_spef.log; echo "grade-mbist-enable-case: the run failed, but not on the parasitics"; exit 1; }
	@sed 's/^set_max_delay $(MBIST_BOUND) \(.*A_BIST_EN\)/set_max_delay 2.0 \1/' $(MBIST_FUNC_SDC) > $(MBIST_CASE)/tight.sdc
	@! cmp -s $(MBIST_FUNC_SDC) $(MBIST_CASE)/tight.sdc || { echo "grade-mbist-enable-case: the bound was not changed"; exit 1; }
	@if $(call MBIST_RUN,$(MBIST_SIGNOFF)/parasitics/slow_1p08V_125C.spef,slow,$(MBIST_CASE)/tight.sdc,$(MBIST_CASE)/tight); then \
	  echo "grade-mbist-enable-case: the 2 ns bound passed"; exit 1; fi
	@grep -q '^MBIST-FAIL: the enable misses its bound' $(MBIST_CASE)/tight.log || \
	  { tail -3 $(MBIST_CASE)/tight.log; echo "grade-mbist-enable-case: the run failed, but not on the bound"; exit 1; }
	@echo "grade-mbist-enable-case: both rejected as they must be"

.PHONY: grade-mbist-enable grade-mbist-enable-case


# THE FOUR-LINK DERIVATIVE
# Release 1.2's function with NUM_LINKS at 4, so seven SRAM macros, at 115 MHz on a
# larger die, laid out anew from synthesis. Its sources are the project's with the
# derivative's own patches on top, and its layout runs the stages above in a build folder
# of its own, with the settings of flow/xpdr4link.
DERIVATIVE := derivative
DERIVATIVE_BUILD := build/derivative
DERIVATIVE_SRC := $(DERIVATIVE_BUILD)/src
DERIVATIVE_FLOW := $(DERIVATIVE_BUILD)/flow
DERIVATIVE_PATCHES := $(BENCH_PATCHES) $(wildcard $(DERIVATIVE)/bench.patch) $(DERIVATIVE)/rtl.patch $(DERIVATIVE)/design.patch
DERIVATIVE_RTL := $(addprefix $(DERIVATIVE_SRC)/,$(RTL_FILES))
DERIVATIVE_CONFIG := signoff/xpdr_4link.toml
DERIVATIVE_SIGNOFF_OUT := $(SIGNOFF_OUT)/xpdr_4link
DERIVATIVE_VARS = BUILD=$(DERIVATIVE_FLOW) FLOW_DESIGN=flow/xpdr4link SDC=constraints/xpdr4link_func.sdc \
  RTL_FILES="$(DERIVATIVE_RTL)"
DERIVATIVE_STAGES := synth floorplan place cts route final-layout finish views check-floorplan flow-ci

.PHONY: derivative-source $(addprefix derivative-,$(DERIVATIVE_STAGES)) derivative-ci derivative-front derivative-equiv \
  derivative-early

derivative-source:
	$(call stage,derivative_source,$(RTL_FILES) model/xpdr_model_pkg.sv $(wildcard tb/*.sv) design.json \
	  $(DERIVATIVE_PATCHES) scripts/eco_source.py,,$(DERIVATIVE_SRC)/design.json, \
	  python3 scripts/eco_source.py --out $(DERIVATIVE_SRC) $(DERIVATIVE_PATCHES))

$(addprefix derivative-,$(DERIVATIVE_STAGES)): derivative-source
	$(MAKE) $(patsubst derivative-%,%,$@) $(DERIVATIVE_VARS)

# The derivative's final netlist against its RTL, with its own synthesis as hints.
derivative-equiv: derivative-final-layout
	env TOP=$(DESIGN_TOP) RTL_FILES="$(DERIVATIVE_RTL)" $(EQUIV_SCRIPT) $(DERIVATIVE_BUILD)/equiv \
	  $(DERIVATIVE_FLOW)/final/$(DESIGN_TOP).v $(DERIVATIVE_FLOW)/synth/stages

# Lock, design and the locked bench with ECO 1's and ECO 2's bench patches at four links, from
# the sources alone; front adds the mutants and coverage.
derivative-ci: derivative-source tables
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/derivative_ci

derivative-front: derivative-source tables
	signoff run $(DERIVATIVE_CONFIG) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/derivative_front

# Constraints and modes on the derivative's placed design, before the clock tree.
derivative-early: derivative-place
	signoff run $(DERIVATIVE_CONFIG) --early $(DERIVATIVE_FLOW)/place.def --out $(SIGNOFF_OUT)/derivative_early

# The flow's setup bar on the derivative's placement, its repair of held nets, and the
# corner timing of its final layout against its sign-off run.
derivative-timing-bar-case: derivative-place
	@rm -rf $(DERIVATIVE_BUILD)/timing_bar_case && mkdir -p $(DERIVATIVE_BUILD)/timing_bar_case
	@if env BUILD_DIR=$(CURDIR)/$(DERIVATIVE_BUILD)/timing_bar_case FLOW_DESIGN=flow/xpdr4link CASE_DB=$(DERIVATIVE_FLOW)/place.odb \
	    $(PNR_RUN) tests/cases/timing_bar.tcl > $(DERIVATIVE_BUILD)/timing_bar_case/case.log 2>&1; then \
	  echo "derivative-timing-bar-case: the placement under the bar passed"; exit 1; fi
	@grep -q '^FLOW-FAIL: timing_bar: worst setup .* against 4.348 ns' $(DERIVATIVE_BUILD)/timing_bar_case/case.log || \
	  { tail -5 $(DERIVATIVE_BUILD)/timing_bar_case/case.log; echo "derivative-timing-bar-case: the stage failed, but not on the bar"; exit 1; }
	@grep '^FLOW-FAIL' $(DERIVATIVE_BUILD)/timing_bar_case/case.log
	@echo "derivative-timing-bar-case: the placement under the bar stopped as it must"

derivative-held-nets-case: derivative-cts
	@rm -rf $(DERIVATIVE_BUILD)/held_nets_case && mkdir -p $(DERIVATIVE_BUILD)/held_nets_case
	@grep -v '^set_case_analysis' constraints/xpdr4link_func.sdc > $(DERIVATIVE_BUILD)/held_nets_case/no_case.sdc
	@! cmp -s constraints/xpdr4link_func.sdc $(DERIVATIVE_BUILD)/held_nets_case/no_case.sdc || \
	  { echo "derivative-held-nets-case: the constraints were not changed"; exit 1; }
	@if env BUILD_DIR=$(CURDIR)/$(DERIVATIVE_BUILD)/held_nets_case FLOW_DESIGN=flow/xpdr4link CASE_DB=$(DERIVATIVE_FLOW)/cts.odb \
	    CASE_SDC=$(DERIVATIVE_BUILD)/held_nets_case/no_case.sdc \
	    $(PNR_RUN) tests/cases/held_nets.tcl > $(DERIVATIVE_BUILD)/held_nets_case/case.log 2>&1; then \
	  echo "derivative-held-nets-case: the repair without held nets passed"; exit 1; fi
	@grep -q '^FLOW-FAIL: held nets: no mode sets case analysis' $(DERIVATIVE_BUILD)/held_nets_case/case.log || \
	  { tail -5 $(DERIVATIVE_BUILD)/held_nets_case/case.log; echo "derivative-held-nets-case: the run failed, but not on the held nets"; exit 1; }
	@echo "derivative-held-nets-case: the repair refused as it must"

derivative-corner-timing:
	$(MAKE) corner-timing CORNER_LAYOUT=$(DERIVATIVE_BUILD) CORNER_SIGNOFF=$(DERIVATIVE_SIGNOFF_OUT) \
	  CORNER_CAUSES=$(DERIVATIVE)/corner_causes.tsv CORNER_OUT=build/reports/corner_timing_4link \
	  CORNER_FLAGS="--sdc func=constraints/xpdr4link_func.sdc --sdc mbist=constraints/xpdr4link_mbist.sdc"

derivative-irq-arrivals:
	$(MAKE) irq-arrivals IRQ_BUILD=$(DERIVATIVE_FLOW) IRQ_SIGNOFF=$(DERIVATIVE_SIGNOFF_OUT) \
	  IRQ_SDC=constraints/xpdr4link_func.sdc IRQ_OUT=build/reports/irq_4link

# The arrival of MBIST's enable at the seven A_BIST_EN pins of the derivative's layout
# against its 17.39 ns bound, and the same two bad cases as the grade's.
DERIVATIVE_MBIST_VARS = MBIST_BUILD=$(DERIVATIVE_FLOW) MBIST_SIGNOFF=$(DERIVATIVE_SIGNOFF_OUT) \
  MBIST_OUT=build/reports/mbist_enable_4link MBIST_SDC_FILE=constraints/xpdr4link_mbist.sdc \
  MBIST_FUNC_SDC=constraints/xpdr4link_func.sdc MBIST_BOUND=17.39 MBIST_MACROS=7

derivative-mbist-enable derivative-mbist-enable-case:
	$(MAKE) $(patsubst derivative-%,grade-%,$@) $(DERIVATIVE_MBIST_VARS)

# The derivative's RTL with LEAVE cut to one cycle: the mbist run must stop on the
# enable assertion.
DERIVATIVE_BIST_CASE := $(DERIVATIVE_BUILD)/bist_enable_case
DERIVATIVE_BIST_CASE_OUT := $(SIGNOFF_OUT)/derivative_bist_enable_case

derivative-bist-enable-case: tables
	@python3 scripts/eco_source.py --out $(DERIVATIVE_BIST_CASE) $(DERIVATIVE_PATCHES) $(GRADE_BIST_CASE_PATCH)
	@if signoff run $(DERIVATIVE_CONFIG) -D source=$(DERIVATIVE_BIST_CASE) --only bench -j 3 --out $(DERIVATIVE_BIST_CASE_OUT) \
	    > $(DERIVATIVE_BUILD)/bist_enable_case.log 2>&1; then \
	  echo "derivative-bist-enable-case: the short LEAVE passed the bench"; exit 1; fi
	@grep -q 'Assertion failed.*MBIST enable changed within two cycles of a macro access' \
	    $(DERIVATIVE_BIST_CASE_OUT)/bench/run.test=mbist.log || \
	  { tail -5 $(DERIVATIVE_BUILD)/bist_enable_case.log; \
	    echo "derivative-bist-enable-case: the bench failed, but not on the enable assertion in the mbist run"; exit 1; }
	@echo "derivative-bist-enable-case: the short LEAVE stopped on the enable assertion, as it must"

# The derivative's bench patch must pass all twelve runs on the three-link sources, and
# the RTL without ECO 2's irq change must still fail it.
DERIVATIVE_BENCH := $(DERIVATIVE_BUILD)/bench

derivative-bench-r12: tables
	@mkdir -p $(DERIVATIVE_BENCH)
	@python3 scripts/eco_source.py --out $(DERIVATIVE_BENCH)/src12 $(BENCH_PATCHES) $(DERIVATIVE)/bench.patch
	signoff run $(SIGNOFF_CONFIG) -D source=$(DERIVATIVE_BENCH)/src12 --only bench -j $(SIGNOFF_JOBS) \
	  --out $(SIGNOFF_OUT)/derivative_bench12 > $(DERIVATIVE_BENCH)/bench12.log 2>&1 || { tail -5 $(DERIVATIVE_BENCH)/bench12.log; exit 1; }
	@echo "derivative-bench-r12: the derivative's bench passes on the three-link sources"

derivative-bench-case: tables
	@mkdir -p $(DERIVATIVE_BENCH)
	@python3 scripts/eco_source.py --out $(DERIVATIVE_BENCH)/src11 $(ECO2_OFF) $(BENCH_PATCHES) $(DERIVATIVE)/bench.patch
	@if signoff run $(SIGNOFF_CONFIG) -D source=$(DERIVATIVE_BENCH)/src11 --only bench -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/derivative_bench_case > $(DERIVATIVE_BENCH)/case11.log 2>&1; then \
	  echo "derivative-bench-case: the derivative's bench passed on the RTL without ECO 2's change"; exit 1; fi
	@grep -q 'FAIL.*bench' $(DERIVATIVE_BENCH)/case11.log || \
	  { echo "derivative-bench-case: the run failed, but not in the bench"; exit 1; }
	@echo "derivative-bench-case: the RTL without ECO 2's change fails the derivative's bench, as it must"

.PHONY: derivative-timing-bar-case derivative-held-nets-case derivative-corner-timing derivative-irq-arrivals \
  derivative-mbist-enable derivative-mbist-enable-case derivative-bist-enable-case derivative-bench-r12 derivative-bench-case

# Placed utilization of each link band, its caps east of the SRAMs included, and the
# share of each link's registers in its own band. The case holds the bands to a cap 30
# points lower, which they must break.
REGION_RUN = REGION_DEF=$(DERIVATIVE_FLOW)/place.def REGION_LEFS="$(KIT_LEFS)" \
  openroad -no_splash -exit scripts/region_utilization.tcl

derivative-regions: derivative-place
	@mkdir -p build/reports
	@env REGION_REPORT=build/reports/regions_4link.txt REGION_SLACK=2 $(REGION_RUN) > build/reports/regions_4link.log 2>&1 || \
	  { tail -5 build/reports/regions_4link.log; exit 1; }
	@cat build/reports/regions_4link.txt

derivative-regions-case: derivative-place
	@mkdir -p build/reports
	@if env REGION_REPORT=build/reports/regions_case.txt REGION_SLACK=-30 $(REGION_RUN) > build/reports/regions_case.log 2>&1; then \
	  echo "derivative-regions-case: the bands passed a cap of 34%"; exit 1; fi
	@grep -q '^REGION-FAIL: 2 bands over their cap' build/reports/regions_case.log || \
	  { tail -3 build/reports/regions_case.log; echo "derivative-regions-case: the check failed, but not on both bands"; exit 1; }
	@echo "derivative-regions-case: both bands rejected as they must be"

.PHONY: derivative-regions derivative-regions-case

# The derivative's final layout, which the README shows.
picture-derivative: derivative-finish
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(KIT_LEFS)" PICTURE_DEF=$(DERIVATIVE_FLOW)/final/$(DESIGN_TOP).def \
	  PICTURE_WIDTH=800 PICTURE_FILE=doc/img/layout_final_4link.png \
	  openroad -no_splash -exit flow/lib/picture.tcl

.PHONY: picture-derivative

# The derivative's placed layout with each unit in its own colour, for its bands.
derivative-picture-placed: derivative-place
	@mkdir -p doc/img
	klayout -zz -r flow/lib/picture.py -rd def_file=$(DERIVATIVE_FLOW)/place.def -rd lefs="$(KIT_LEFS)" \
	  -rd image_width=900 -rd out=doc/img/layout_placed_4link.png

.PHONY: derivative-picture-placed
