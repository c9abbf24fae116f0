.PHONY: scan-shift reset-sim equiv flat-timing flat-timing-selftest sim-selftest equiv-stages

# SIM_REV=b runs the netlist checks on revision B's routed levels
SIM_REV     ?=
SIM_LEVEL    = $(1)$(if $(SIM_REV),_$(SIM_REV))
SIM_BUILD   := build/sim$(if $(SIM_REV),_$(SIM_REV))
SIM_MAKEFILE := $(firstword $(MAKEFILE_LIST))
SIM_MODELS  := $(SIM_BUILD)/models/asap7_cells.v
MACRO_MODELS := $(sort $(wildcard tb/models/fake*.sv))

# the last stage that the flow has written at each level
last_stage = $(if $(wildcard build/$(call SIM_LEVEL,$(1))/final/$(1).def),final,detail_place)
PART_DEF     := build/$(call SIM_LEVEL,xsm_part)/$(call last_stage,xsm_part)/xsm_part.def
TOP_DEF      := build/$(call SIM_LEVEL,xsm_top)/$(call last_stage,xsm_top)/xsm_top.def
PART_NETLIST := $(SIM_BUILD)/netlist/xsm_part.v
TOP_NETLIST  := $(SIM_BUILD)/netlist/xsm_top.v
PART_LEF     := $(firstword $(wildcard build/$(call SIM_LEVEL,xsm_part)/final/xsm_part.lef) build/xsm_part/abstract/xsm_part.lef)

sim_netlists = $(if $(filter xsm_top,$(1)),$(TOP_NETLIST)) $(PART_NETLIST)
sim_define   = $(if $(filter xsm_top,$(1)),-DXSM_TOP)
chain_count  = $(if $(filter xsm_top,$(1)),10,8)

# netlists and cell models
$(PART_NETLIST): $(PART_DEF) scripts/sim/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_LEFS="$(FLOW_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(NETLIST_WRITER) scripts/sim/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

$(TOP_NETLIST): $(TOP_DEF) $(PART_LEF) scripts/sim/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_LEFS="$(FLOW_LEFS) $(PART_LEF)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(NETLIST_WRITER) scripts/sim/write_netlist.tcl > $(@:.v=.log) 2>&1 || { tail -20 $(@:.v=.log); exit 1; }

$(SIM_MODELS): scripts/sim/cell_models.py
	@python3 $< --kit $(PLATFORM_DIR)/verilog/stdcell --output $@

# Chain lengths and inversions come from the netlist, and the bench shifts a pattern through
# every chain at once: level, netlists, log folder.
define scan_shift
	@echo "== scan shift $(1) ($(call last_stage,$(1)))"
	@mkdir -p $(3)
	@python3 scripts/sim/scan_chains.py --top $(1) --chains $(call chain_count,$(1)) \
	  --report $(3)/$(1).chains.rpt --args $(3)/$(1).args $(2)
	@$(SIM) --top scan_shift_tb $(call sim_define,$(1)) $(SIM_MODELS) $(MACRO_MODELS) $(2) \
	  scripts/sim/scan_shift_tb.sv -f $(3)/$(1).args > $(3)/$(1).log 2>&1; rc=$$?; \
	  grep -E '^(chain|all)|chains failed' $(3)/$(1).log; \
	  [ $$rc -eq 0 ] && grep -q '^all .* chains shifted' $(3)/$(1).log
endef

scan-shift: $(SIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST)
	$(call scan_shift,xsm_part,$(call sim_netlists,xsm_part),$(SIM_BUILD)/scan)
	$(call scan_shift,xsm_top,$(call sim_netlists,xsm_top),$(SIM_BUILD)/scan)

# four-state run from X through the resets at their minimum length: level, netlists, log
define reset_sim
	@echo "== reset $(1) ($(call last_stage,$(1)))"
	@mkdir -p $(dir $(3))
	@$(SIM) --top reset_tb $(call sim_define,$(1)) $(SIM_MODELS) $(MACRO_MODELS) $(2) \
	  scripts/sim/reset_tb.sv > $(3) 2>&1; rc=$$?; \
	  grep -E 'after release|control outputs|unknown control output' $(3) | head -12; \
	  [ $$rc -eq 0 ] && grep -q '^control outputs known' $(3)
endef

reset-sim: $(SIM_MODELS) $(PART_NETLIST) $(TOP_NETLIST)
	$(call reset_sim,xsm_part,$(call sim_netlists,xsm_part),$(SIM_BUILD)/reset/xsm_part.log)
	$(call reset_sim,xsm_top,$(call sim_netlists,xsm_top),$(SIM_BUILD)/reset/xsm_top.log)

# Equivalence of the last netlist with the RTL: the partition alone, and the top with the
# partition as a box. The checker refuses a path through a symbolic link, as build is, and
# inputs in its own folder, so it runs in the real folder with its inputs in in/.
EQUIV_BUILD   := $(SIM_BUILD)/equiv
comma := ,
space := $(subst x, ,x)
EQUIV_LIBERTY := $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(FLOW_CELL_LIBS) $(MACRO_LIBS),'$(lib)')))
EQUIV_LIBS    := $(foreach lib,$(SYNTH_CELL_LIBS) $(MACRO_LIBS),--lib $(lib))

# The reference and the stages are made again when what they read changes, whatever the
# file dates.
.PHONY: sim-always
.PRECIOUS: $(EQUIV_BUILD)/%/in/inputs.sha256 $(EQUIV_BUILD)/%/in/done
$(EQUIV_BUILD)/%/in/inputs.sha256: sim-always
	@mkdir -p $(@D)
	@{ sha256sum $(RTL_FILES) tools/synth.tcl tools/equiv/synth_stages.tcl flow/constraints/$*.func.sdc; \
	  echo '$(RTL_FILES)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi

$(EQUIV_BUILD)/%/in/done: $(EQUIV_BUILD)/%/in/inputs.sha256
	@$(EQUIV_REF) --top $* $(EQUIV_LIBS) $(if $(filter xsm_top,$*),--blackbox xsm_part) --remove-port scan_out \
	  --findings $(@D)/ref.findings -o $(@D)/ref.v $(RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }
	@mkdir -p $(@D)/synth
	@$(MAKE) --no-print-directory -f $(SIM_MAKEFILE) LEVEL=$* SYNTH_OUT=$(@D)/synth equiv-stages
	@touch $@

equiv-stages:
	@echo "== synthesis of $(LEVEL) with stages"
	@rm -rf $(SYNTH_OUT)/stages
	@EQUIV_STAGES=$(SYNTH_OUT)/stages $(EQUIV_SYNTH) > $(SYNTH_OUT)/synth.log 2>&1 || { tail -20 $(SYNTH_OUT)/synth.log; exit 1; }
	@cmp -s $(SYNTH_OUT)/$(LEVEL).v build/$(LEVEL)/synth/$(LEVEL).v || \
	  echo "note: the netlist differs from build/$(LEVEL)/synth, so the stages guide the proof less"

# level, netlist, job name
equiv_job = python3 scripts/sim/edit_netlist.py --module $(1) --drop-port scan_out $(2) $(EQUIV_BUILD)/$(1)/in/$(3).v && \
  sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@JOB@|$(3)|g" tools/equiv/$(1).yaml > $(EQUIV_BUILD)/$(1)/$(3).yaml && \
  cd -P $(EQUIV_BUILD)/$(1) && rm -f $(3).json && $(EQUIV) $(3).yaml > $(3).out 2>&1

define equiv
	@echo "== equivalence $(1) ($(call last_stage,$(1)))"
	@( $(call equiv_job,$(1),$(2),net) ); rc=$$?; \
	  $(EQUIV_RESULT) $(EQUIV_BUILD)/$(1)/net.out | fold -s -w 120; \
	  echo "exit $$rc"; exit $$rc
endef

equiv: $(PART_NETLIST) $(TOP_NETLIST) $(EQUIV_BUILD)/xsm_part/in/done $(EQUIV_BUILD)/xsm_top/in/done
	$(call equiv,xsm_part,$(PART_NETLIST))
	$(call equiv,xsm_top,$(TOP_NETLIST))

# Flat timing of the routed levels, one session for each mode and corner: the top netlist
# with the partition netlist linked under it, and the partition's parasitics read into each
# copy. Paths between registers are judged in the session, the ports afterwards against the
# open items.
FLAT_BUILD := $(SIM_BUILD)/flat_timing
FLAT_SLOW_LIBS := $(FLOW_CELL_LIBS) $(MACRO_LIBS)
FLAT_FAST_LIBS := $(subst _SS_,_FF_,$(FLOW_CELL_LIBS)) $(MACRO_LIBS)
FLAT_PART_SPEF := build/$(call SIM_LEVEL,xsm_part)/final/xsm_part.spef
FLAT_TOP_SPEF  := build/$(call SIM_LEVEL,xsm_top)/final/xsm_top.spef
FLAT_PENDING   := signoff/pending
FLAT_SCENES    := func.slow func.fast shift.slow shift.fast

# mode, corner, library set, output folder, extra SDC
define flat_session
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(FLAT_$(3)_LIBS)" FLAT_THREADS=$(SIM_THREADS) \
	  FLAT_PART_NETLIST=$(PART_NETLIST) FLAT_TOP_NETLIST=$(TOP_NETLIST) \
	  FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_SDC=flow/constraints/xsm_top.$(1).sdc FLAT_EXTRA_SDC=$(5) FLAT_OUT=$(4)/$(1).$(2) \
	  $(FLAT_TIMER) scripts/sim/flat_timing.tcl > $(4)/$(1).$(2).log 2>&1
endef

define flat_timing
	@$(call flat_session,$(1),$(2),$(3),$(FLAT_BUILD)); rc=$$?; \
	  grep -h 'WNS' $(FLAT_BUILD)/$(1).$(2).wns.rpt 2>/dev/null || tail -5 $(FLAT_BUILD)/$(1).$(2).log; \
	  { [ $$rc -eq 0 ] && awk '$$5 < 0 || $$9 < 0 { exit 1 } END { exit NR != 1 }' $(FLAT_BUILD)/$(1).$(2).wns.rpt; } || \
	  echo "$(1) $(2)" >> $(FLAT_BUILD)/failed
endef

flat_routed = [ "$(call last_stage,xsm_part) $(call last_stage,xsm_top)" = "final final" ] || \
  { echo "flat timing needs both levels routed"; exit 1; }

flat-timing: $(PART_NETLIST) $(TOP_NETLIST) $(FLAT_PART_SPEF) $(FLAT_TOP_SPEF)
	@$(flat_routed)
	@mkdir -p $(FLAT_BUILD)
	@rm -f $(FLAT_BUILD)/*.wns.rpt $(FLAT_BUILD)/*.ports.rpt $(FLAT_BUILD)/failed
	$(call flat_timing,func,slow,SLOW)
	$(call flat_timing,func,fast,FAST)
	$(call flat_timing,shift,slow,SLOW)
	$(call flat_timing,shift,fast,FAST)
	@python3 scripts/sim/flat_ports.py --pending $(FLAT_PENDING) $(foreach scene,$(FLAT_SCENES),$(FLAT_BUILD)/$(scene).ports.rpt) \
	  > $(FLAT_BUILD)/ports.txt 2>&1 || echo "ports" >> $(FLAT_BUILD)/failed; \
	  grep -v ' reference ' $(FLAT_BUILD)/ports.txt
	@if [ -s $(FLAT_BUILD)/failed ]; then echo "flat timing failed in:" $$(cat $(FLAT_BUILD)/failed); exit 1; fi

# The port judgement must fail on a budget tightened past what the layout meets, and must
# list the same miss once the open items name it. One session at the slow corner serves both.
FLAT_CASES := tests/cases/flat_timing
FLAT_SELFTEST := $(SIM_BUILD)/selftest/flat_timing

flat-timing-selftest: $(PART_NETLIST) $(TOP_NETLIST) $(FLAT_PART_SPEF) $(FLAT_TOP_SPEF)
	@$(flat_routed)
	@mkdir -p $(FLAT_SELFTEST)
	@rm -f $(FLAT_SELFTEST)/func.slow.ports.rpt
	@$(call flat_session,func,slow,SLOW,$(FLAT_SELFTEST),$(FLAT_CASES)/tight_budget.sdc); \
	  grep -q '^control_tvalid .* setup ' $(FLAT_SELFTEST)/func.slow.ports.rpt || \
	  { echo "the session with the tightened budget wrote no port report"; tail -5 $(FLAT_SELFTEST)/func.slow.log; exit 1; }
	@echo "-- port judgement with the control_tvalid budget tightened"
	@if python3 scripts/sim/flat_ports.py --pending $(FLAT_PENDING) $(FLAT_SELFTEST)/func.slow.ports.rpt \
	  > $(FLAT_SELFTEST)/tight.txt 2>&1; then echo "passed, but must fail: see $(FLAT_SELFTEST)/tight.txt"; exit 1; fi
	@grep 'setup control_tvalid: .* FAIL ' $(FLAT_SELFTEST)/tight.txt || \
	  { echo "failed, but not on control_tvalid: see $(FLAT_SELFTEST)/tight.txt"; exit 1; }
	@echo "-- the same miss with an open item that names it"
	@python3 scripts/sim/flat_ports.py --pending $(FLAT_PENDING) --pending $(FLAT_CASES)/pending \
	  $(FLAT_SELFTEST)/func.slow.ports.rpt > $(FLAT_SELFTEST)/listed.txt 2>&1; \
	  grep 'setup control_tvalid: .* LISTED ' $(FLAT_SELFTEST)/listed.txt || \
	  { echo "not listed: see $(FLAT_SELFTEST)/listed.txt"; exit 1; }
	@echo "the port judgement failed on the tightened budget and listed it once named"

# Each check must fail on a netlist copy with a known fault. The copies are made from the
# partition's last netlist.
SELFTEST_BUILD := $(SIM_BUILD)/selftest

define expect_failure
	@echo "-- $(1)"
	@if $(2) > $(SELFTEST_BUILD)/$(3).log 2>&1; then \
	  echo "passed, but must fail: see $(SELFTEST_BUILD)/$(3).log"; exit 1; \
	else \
	  echo "failed as it must"; tail -3 $(SELFTEST_BUILD)/$(3).log | cut -c1-200; \
	fi
endef

sim-selftest: $(SIM_MODELS) $(PART_NETLIST) $(EQUIV_BUILD)/xsm_part/in/done
	@mkdir -p $(SELFTEST_BUILD)
	@python3 scripts/sim/scan_chains.py --top xsm_part --chains 8 --report $(SELFTEST_BUILD)/intact.chains.rpt \
	  --args $(SELFTEST_BUILD)/intact.args $(PART_NETLIST) > /dev/null
	@python3 scripts/sim/edit_netlist.py --module xsm_part --cut-pin SDFH:SI:1000 $(PART_NETLIST) $(SELFTEST_BUILD)/scan_cut.v
	@python3 scripts/sim/edit_netlist.py --module xsm_part --cut-reader core_rst_n $(PART_NETLIST) $(SELFTEST_BUILD)/reset_cut.v
	@python3 scripts/sim/edit_netlist.py --module xsm_part --invert-reader core_rst_n $(PART_NETLIST) $(SELFTEST_BUILD)/reset_inverted.v
	$(call expect_failure,chain trace with one scan link cut,\
	  python3 scripts/sim/scan_chains.py --top xsm_part --chains 8 --report $(SELFTEST_BUILD)/scan_cut.chains.rpt \
	  --args $(SELFTEST_BUILD)/scan_cut.args $(SELFTEST_BUILD)/scan_cut.v,scan_cut_trace)
	$(call expect_failure,scan shift with one scan link cut,\
	  $(SIM) --top scan_shift_tb $(SIM_MODELS) $(MACRO_MODELS) $(SELFTEST_BUILD)/scan_cut.v scripts/sim/scan_shift_tb.sv \
	  -f $(SELFTEST_BUILD)/intact.args,scan_cut_shift)
	$(call expect_failure,reset with the reset input cut,\
	  $(SIM) --top reset_tb $(SIM_MODELS) $(MACRO_MODELS) $(SELFTEST_BUILD)/reset_cut.v scripts/sim/reset_tb.sv,reset_cut)
	$(call expect_failure,equivalence with the reset inverted,\
	  ( ( $(call equiv_job,xsm_part,$(SELFTEST_BUILD)/reset_inverted.v,selftest) ); rc=$$?; \
	  $(EQUIV_RESULT) $(EQUIV_BUILD)/xsm_part/selftest.out; exit $$rc ),equiv_inverted)
	@echo "every check failed on its faulty copy"
