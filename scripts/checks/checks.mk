# the project's own layout checks, for the targets that sign-off does not measure
.PHONY: own-checks floorplan-check checks-selftest

CHECK_PYTHON     ?= python3 -B
CHECK_TIMER      ?= $(VIEW_TOOL) -no_init -no_splash -threads 2 -exit
CHECK_LEVELS     := xsm_part xsm_top
CHECK_STAGE      ?= final
CHECK_PART_VIEWS ?= build/xsm_part/final
CHECK_OUT        := build/checks
CHECK_CASES      := tests/cases/checks

check_def  = build/$(1)/$(2)/$(1).def
check_lefs = $(TECH_LEF) $(CELL_LEFS) $(REPAIR_LEFS) $(MACRO_LEFS) $(if $(filter xsm_top,$(1)),$(CHECK_PART_VIEWS)/xsm_part.lef)
check_libs = $(SYNTH_CELL_LIBS) $(REPAIR_CELL_LIBS) $(MACRO_LIBS) \
             $(if $(filter xsm_top,$(1)),$(firstword $(wildcard $(CHECK_PART_VIEWS)/xsm_part_SS.lib $(CHECK_PART_VIEWS)/xsm_part.lib)))
check_flow = $(wildcard flow/$(if $(filter xsm_top,$(1)),top,part)/*.tcl) $(wildcard flow/*.tcl)

# level, DEF
floorplan_check = $(CHECK_PYTHON) scripts/checks/floorplan.py --def $(2) --lef $(call check_lefs,$(1)) \
  --flow $(call check_flow,$(1)) --limits signoff/$(1).limits.toml

# The timer runs in a session of its own and writes its result lines to a report. A run that
# stops without a result line, or with an error but no FAIL line, fails here.
clock_tree_check = rm -f $(CHECK_OUT)/$(1).clock_tree.rpt; \
  CHECK_LEVEL=$(1) CHECK_DEF=$(call check_def,$(1),cts) CHECK_SDC=flow/constraints/$(1).func.sdc \
  CHECK_CONSTRAINTS=flow/constraints CHECK_REPORT=$(CHECK_OUT)/$(1).clock_tree.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
  CHECK_LEFS="$(call check_lefs,$(1))" CHECK_LIBS="$(call check_libs,$(1))" \
  $(CHECK_TIMER) scripts/checks/clock_tree.tcl > $(CHECK_OUT)/$(1).clock_tree.log 2>&1; rc=$$?; \
  cat $(CHECK_OUT)/$(1).clock_tree.rpt 2>/dev/null; \
  if [ $$rc -ne 0 ]; then status=1; fi; \
  if ! grep -qs " PASS$$\| FAIL$$" $(CHECK_OUT)/$(1).clock_tree.rpt || \
     { [ $$rc -ne 0 ] && ! grep -qs " FAIL$$" $(CHECK_OUT)/$(1).clock_tree.rpt; }; then \
    status=1; echo "$(1) clock tree: the timer stopped, see $(CHECK_OUT)/$(1).clock_tree.log FAIL"; fi;

# every own check of one level on one stage's database (final by default), and its clock tree
own_checks = echo "== $(call check_def,$(1),$(CHECK_STAGE))"; \
  $(call floorplan_check,$(1),$(call check_def,$(1),$(CHECK_STAGE))) || status=1; \
  $(CHECK_PYTHON) scripts/checks/threshold.py --def $(call check_def,$(1),$(CHECK_STAGE)) --lef $(call check_lefs,$(1)) || status=1; \
  $(CHECK_PYTHON) scripts/checks/spares.py --def $(call check_def,$(1),$(CHECK_STAGE)) --lef $(call check_lefs,$(1)) || status=1; \
  $(if $(filter xsm_top,$(1)),$(CHECK_PYTHON) scripts/checks/outline.py --def $(call check_def,$(1),$(CHECK_STAGE)) \
    --lef $(call check_lefs,$(1)) --partition-def $(call check_def,xsm_part,$(CHECK_STAGE)) || status=1;) \
  echo "== $(call check_def,$(1),cts)"; \
  $(call clock_tree_check,$(1))

# placed databases of both levels, and the routed ones where they exist
floorplan-check:
	@status=0; \
	$(foreach level,$(CHECK_LEVELS),$(foreach def,$(call check_def,$(level),detail_place) $(wildcard $(call check_def,$(level),final)),echo "== $(def)"; $(call floorplan_check,$(level),$(def)) || status=1;)) \
	exit $$status

own-checks:
	@mkdir -p $(CHECK_OUT)
	@status=0; $(foreach level,$(CHECK_LEVELS),$(call own_checks,$(level))) exit $$status

# Each check must fail on its bad input, for the faults planted there.
CHECK_CASE_LEFS = $(TECH_LEF) $(CELL_LEFS) $(REPAIR_LEFS) $(CHECK_CASES)/blocks.lef
checks-selftest:
	@mkdir -p $(CHECK_OUT)/selftest
	@echo "== signoff_verdict.py, an OPEN run, a report without a verdict, a missing report"
	@! $(CHECK_PYTHON) scripts/checks/signoff_verdict.py $(CHECK_CASES)/verdict_open.json
	@! $(CHECK_PYTHON) scripts/checks/signoff_verdict.py $(CHECK_CASES)/verdict_none.json
	@! $(CHECK_PYTHON) scripts/checks/signoff_verdict.py $(CHECK_CASES)/verdict_pass.json $(CHECK_CASES)/no_such_report.json
	@$(CHECK_PYTHON) scripts/checks/signoff_verdict.py $(CHECK_CASES)/verdict_pass.json
	@echo "== floorplan.py, partition"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail utilization --fail keep-outs --fail "pin sides, signal pins" \
	  --fail "macro orientation" --fail "scan chains" --fail "scan chain paths" --fail "scan chain clocks" \
	  --fail "scan chain ends" --fail "routing layers, supply pins" --fail "routing layers, flow" -- \
	  $(CHECK_PYTHON) scripts/checks/floorplan.py --def $(CHECK_CASES)/bad_part.def --lef $(CHECK_CASE_LEFS) \
	  --flow $(CHECK_CASES)/bad_flow.tcl --limits signoff/xsm_part.limits.toml
	@echo "== floorplan.py, top"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail keep-outs --fail "pin sides, tap_*" \
	  --fail "pin sides, control_* and context_*" --fail "pin sides, scan_*" --fail "pin sides, clocks" \
	  --fail "partition orientation" \
	  --fail "scan chains" --fail "scan chain order" -- \
	  $(CHECK_PYTHON) scripts/checks/floorplan.py --def $(CHECK_CASES)/bad_top.def --lef $(CHECK_CASE_LEFS) \
	  --flow $(CHECK_CASES)/bad_flow.tcl --limits signoff/xsm_top.limits.toml
	@echo "== outline.py"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail "partition outline" --fail "channel widths" --fail "spine height" \
	  --fail "die ratio" -- \
	  $(CHECK_PYTHON) scripts/checks/outline.py --def $(CHECK_CASES)/bad_top.def --lef $(CHECK_CASE_LEFS) \
	  --partition-def $(CHECK_CASES)/bad_part.def
	@echo "== threshold.py"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail "SLVT share" -- \
	  $(CHECK_PYTHON) scripts/checks/threshold.py --def $(CHECK_CASES)/bad_part.def --lef $(CHECK_CASE_LEFS)
	@echo "== spares.py"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail "spare area" --fail "spare reach" --fail "spare flop clocks" \
	  --fail "spare flop chains" -- \
	  $(CHECK_PYTHON) scripts/checks/spares.py --def $(CHECK_CASES)/bad_part.def --lef $(CHECK_CASE_LEFS)
	@echo "== clock_tree.tcl"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail "flop-to-SRAM skew" -- \
	  env CHECK_LEVEL=xsm_part CHECK_DEF=$(CHECK_CASES)/bad_clock.def CHECK_SDC=$(CHECK_CASES)/bad_clock.sdc \
	  CHECK_CONSTRAINTS=$(CHECK_CASES) CHECK_REPORT=$(CHECK_OUT)/selftest/clock_tree.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  CHECK_LEFS="$(TECH_LEF) $(CELL_LEFS) $(LEF_DIR)/fakeram7_256x32.lef" \
	  CHECK_LIBS="$(SYNTH_CELL_LIBS) $(LIB_DIR)/fakeram7_256x32.lib" \
	  $(CHECK_TIMER) scripts/checks/clock_tree.tcl

# Revision B is metal-only, so its merged GDS must equal the base's on every layer below M1.
.PHONY: xor xor-selftest
XOR_OUT      := build/xor
XOR_THREADS  ?= 4
REV_A_GDS    ?= build/xsm_top/final/xsm_top.gds
REV_B_GDS    ?= build/xsm_top_b/final/xsm_top.gds
XOR_CASE_GDS ?= build/xsm_part/final/xsm_part.gds
XOR_LAYERS   ?= $(PLATFORM_DIR)/KLayout/asap7.lyp
xor_check = $(CHECK_PYTHON) scripts/checks/xor.py $(1) $(2) --layers $(3) --tech-lef $(TECH_LEF) --threads $(XOR_THREADS)

xor:
	@mkdir -p $(XOR_OUT)
	@$(call xor_check,$(REV_A_GDS),$(REV_B_GDS),$(XOR_LAYERS)) > $(XOR_OUT)/xor.rpt 2>&1; rc=$$?; \
	cat $(XOR_OUT)/xor.rpt; exit $$rc

# The bad GDS is the base partition's with one cell moved and one swapped to the L
# threshold, which shows on the LVT layer alone.
xor-selftest:
	@mkdir -p $(XOR_OUT)/selftest
	@echo "== xor.py, a missing file"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail files -- \
	  $(call xor_check,$(XOR_CASE_GDS),$(XOR_OUT)/selftest/missing.gds,$(XOR_LAYERS))
	@echo "== xor.py, no layer below M1"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail "layer map" -- \
	  $(call xor_check,$(XOR_CASE_GDS),$(XOR_CASE_GDS),$(CHECK_CASES)/xor_no_layers.lyp)
	@echo "== xor.py, different top cells"
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail "top cells" -- \
	  $(call xor_check,$(XOR_CASE_GDS),$(REV_A_GDS),$(XOR_LAYERS))
	@echo "== xor.py, a cell moved and another swapped"
	@$(CHECK_PYTHON) $(CHECK_CASES)/xor_bad_gds.py $(XOR_CASE_GDS) $(XOR_OUT)/selftest/xsm_part.gds
	@$(CHECK_PYTHON) scripts/checks/expect.py --fail "xor Gate 7/0" --fail "xor Active 11/0" --fail "xor V0 18/0" \
	  --fail "xor LVT 98/0" -- \
	  $(call xor_check,$(XOR_CASE_GDS),$(XOR_OUT)/selftest/xsm_part.gds,$(XOR_LAYERS))
	@echo "== xor.py, the base against itself"
	@$(call xor_check,$(XOR_CASE_GDS),$(XOR_CASE_GDS),$(XOR_LAYERS)) > $(XOR_OUT)/selftest/same.rpt 2>&1; rc=$$?; \
	grep " FAIL$$" $(XOR_OUT)/selftest/same.rpt; \
	if [ $$rc -ne 0 ] || [ $$(grep -c "xor .* PASS$$" $(XOR_OUT)/selftest/same.rpt) -eq 0 ]; then \
	  echo "selftest: the XOR of the base against itself did not pass, see $(XOR_OUT)/selftest/same.rpt"; exit 1; fi; \
	echo "selftest: $$(grep -c "xor .* PASS$$" $(XOR_OUT)/selftest/same.rpt) layers equal, exit 0"
