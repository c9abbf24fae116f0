LEVEL ?= xsm_part

include tools/tools.mk

BUILD    := build/$(LEVEL)
ifeq ($(LEVEL),xsm_top)
FLOW_DIR := flow/top
else
FLOW_DIR := flow/part
endif

# platform
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

MACROS := fakeram_256x64 fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64

vt_libs = $(LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# synthesis maps to LVT and RVT, timing repair may add SLVT
SYNTH_CELL_LIBS := $(call vt_libs,LVT,SS) $(call vt_libs,RVT,SS)
REPAIR_CELL_LIBS := $(call vt_libs,SLVT,SS)

# from the clock tree on, stages time the slow and the fast corner, and views cover typical too
corner_libs = $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),$(1)))
MACRO_LIBS      := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS       := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
REPAIR_LEFS     := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS      := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)

# flops without a scan twin, latches and the scan cells themselves stay out of synthesis
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# sources
RTL_PACKAGE := rtl/xsm_pkg.sv
RTL_FILES   ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
PART_UNITS  := xsm_framer xsm_fft xsm_product xsm_accumulator xsm_cfar xsm_record_buffer xsm_registers
TOP_UNITS   := xsm_tap_fifo xsm_control_decoder xsm_config_bus xsm_record_merge xsm_context_builder xsm_reset
ifeq ($(LEVEL),xsm_top)
KEEP_UNITS  ?= $(TOP_UNITS)
BLACKBOX    ?= xsm_part
PART_VIEWS  ?= build/xsm_part/final
else
KEEP_UNITS  ?= $(PART_UNITS)
BLACKBOX    ?=
PART_VIEWS  :=
endif

SDC_FUNC  := flow/constraints/$(LEVEL).func.sdc
SDC_SHIFT := flow/constraints/$(LEVEL).shift.sdc

export LEVEL THREADS PLATFORM_DIR
export SYNTH_TOP       := $(LEVEL)
export SYNTH_SOURCES   := $(RTL_FILES)
export SYNTH_LIBS      := $(SYNTH_CELL_LIBS) $(MACRO_LIBS)
export SYNTH_LEFS      := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
export SYNTH_SDC       := $(SDC_FUNC)
export SYNTH_DONT_USE  := $(DONT_USE)
export SYNTH_KEEP      := $(KEEP_UNITS)
export SYNTH_BLACKBOX  := $(BLACKBOX)
export SYNTH_OUT       := $(BUILD)/synth
export FLOW_CELL_LIBS  := $(SYNTH_CELL_LIBS) $(REPAIR_CELL_LIBS)
export FLOW_LIBS_SS    := $(call corner_libs,SS)
export FLOW_LIBS_FF    := $(call corner_libs,FF)
export FLOW_LIBS_TT    := $(call corner_libs,TT)
export FLOW_MACRO_LIBS := $(MACRO_LIBS)
export FLOW_LEFS       := $(TECH_LEF) $(CELL_LEFS) $(REPAIR_LEFS) $(MACRO_LEFS)
export FLOW_DONT_USE   := $(DONT_USE)
export FLOW_SDC_FUNC   := $(SDC_FUNC)
export FLOW_SDC_SHIFT  := $(SDC_SHIFT)
export FLOW_PART_VIEWS := $(PART_VIEWS)

# A stage reruns when the hash of what it reads changes, not its date. The hash file is
# rewritten only when its content differs, and the stage's done mark depends on it.
define hash_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# run one layout script: stage, script, input database, log name
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@echo "== $(LEVEL) $(1) $(4)"
	@start=$$(date +%s); \
	STAGE=$(1) STAGE_IN=$(3) STAGE_OUT=$(BUILD)/$(1) REPORT_MODE=$(4) \
	$(PNR) $(2) > $(BUILD)/$(1)/$(4).log 2>&1; rc=$$?; \
	echo "$(1) $(4) $$(( $$(date +%s) - start )) s rc=$$rc" >> $(BUILD)/times.txt; \
	if [ $$rc -ne 0 ]; then tail -20 $(BUILD)/$(1)/$(4).log; exit $$rc; fi
endef

STAGES := synth floorplan scan_swap pdn place scan_stitch spares detail_place report abstract cts global_route route eco port_eco final

.PHONY: all $(STAGES) clean versions script signoff FORCE
all: report final

synth: $(BUILD)/synth/done
floorplan: $(BUILD)/floorplan/done
scan_swap: $(BUILD)/scan_swap/done
pdn: $(BUILD)/pdn/done
place: $(BUILD)/place/done
scan_stitch: $(BUILD)/scan_stitch/done
spares: $(BUILD)/spares/done
detail_place: $(BUILD)/detail_place/done
report: $(BUILD)/report/done
abstract: $(BUILD)/abstract/done
cts: $(BUILD)/cts/done
global_route: $(BUILD)/global_route/done
route: $(BUILD)/route/done
eco: $(BUILD)/eco/done
port_eco: $(BUILD)/port_eco/done
final: $(BUILD)/final/done

# synthesis
$(BUILD)/synth/inputs.sha256: FORCE
	$(call hash_inputs,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FUNC),$(SYNTH_LIBS) $(SYNTH_LEFS) $(DONT_USE) $(KEEP_UNITS) $(BLACKBOX))

$(BUILD)/synth/done: $(BUILD)/synth/inputs.sha256
	@echo "== $(LEVEL) synth"
	@start=$$(date +%s); \
	$(SYNTH) > $(BUILD)/synth/synth.log 2>&1; rc=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s rc=$$rc" >> $(BUILD)/times.txt; \
	if [ $$rc -ne 0 ]; then tail -20 $(BUILD)/synth/synth.log; exit $$rc; fi
	@grep FLOW-040 $(BUILD)/synth/synth.log
	@touch $@

# layout stages, each from the database of the one before
STAGE_COMMON = tools/tools.mk flow/setup.tcl tools/hooks.tcl $(SDC_FUNC) $(SDC_SHIFT) $(if $(PART_VIEWS),$(wildcard $(PART_VIEWS)/*.lef $(PART_VIEWS)/*.lib))
sourced = $(shell sed -n 's#^source \(\(flow\|tools\)/[a-z_]*\.tcl\).*#\1#p' $(FLOW_DIR)/$(1).tcl)

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/done $(if $(PART_VIEWS),$(PART_VIEWS)/done) FORCE
	$(call hash_inputs,$(STAGE_COMMON) $(FLOW_DIR)/floorplan.tcl $(call sourced,floorplan) $(BUILD)/synth/$(LEVEL).v,$(FLOW_LEFS))
$(BUILD)/floorplan/done: $(BUILD)/floorplan/inputs.sha256
	$(call run_stage,floorplan,$(FLOW_DIR)/floorplan.tcl,$(BUILD)/synth/$(LEVEL).v,floorplan)
	@touch $@

define layout_stage
$(BUILD)/$(1)/inputs.sha256: $(BUILD)/$(2)/done FORCE
	$$(call hash_inputs,$(STAGE_COMMON) $(FLOW_DIR)/$(1).tcl $$(call sourced,$(1)) $(BUILD)/$(2)/$(LEVEL).odb,)
$(BUILD)/$(1)/done: $(BUILD)/$(1)/inputs.sha256
	$$(call run_stage,$(1),$(FLOW_DIR)/$(1).tcl,$(BUILD)/$(2)/$(LEVEL).odb,$(1))
	@touch $$@
endef

$(eval $(call layout_stage,scan_swap,floorplan))
$(eval $(call layout_stage,pdn,scan_swap))
$(eval $(call layout_stage,place,pdn))
$(eval $(call layout_stage,scan_stitch,place))
$(eval $(call layout_stage,spares,scan_stitch))
$(eval $(call layout_stage,detail_place,spares))
$(eval $(call layout_stage,cts,detail_place))
$(eval $(call layout_stage,global_route,cts))
$(eval $(call layout_stage,route,global_route))

# placed timing in both modes, cell counts, chains and a picture
ifeq ($(LEVEL),xsm_top)
PICTURE_ZOOM ?= 600 120 920 260
export REPORT_UNITS ?= g_feed u_reset u_control_decoder u_top_registers u_config_bus u_record_merge u_context_builder
else
export REPORT_UNITS ?= u_framer u_fft u_product u_accumulator u_cfar u_record_buffer u_registers
endif
$(BUILD)/report/inputs.sha256: $(BUILD)/detail_place/done FORCE
	$(call hash_inputs,$(STAGE_COMMON) flow/report.tcl flow/picture.tcl $(BUILD)/detail_place/$(LEVEL).odb,$(REPORT_UNITS))
$(BUILD)/report/done: $(BUILD)/report/inputs.sha256
	$(call run_stage,report,flow/report.tcl,$(BUILD)/detail_place/$(LEVEL).odb,func)
	$(call run_stage,report,flow/report.tcl,$(BUILD)/detail_place/$(LEVEL).odb,shift)
	@PICTURE_DEF=$(BUILD)/detail_place/$(LEVEL).def PICTURE_PNG=$(BUILD)/report/$(LEVEL).placed.png PICTURE_ZOOM="$(PICTURE_ZOOM)" \
	  $(VIEW) flow/picture.tcl > $(BUILD)/report/picture.log 2>&1
	@cat $(BUILD)/report/func.wns.rpt $(BUILD)/report/func.units.rpt
	@touch $@

# the partition's placed views for the top
$(eval $(call layout_stage,abstract,detail_place))

# repairs on the routed database that the routed repair left: clock-pin slew and hold ends
$(BUILD)/eco/inputs.sha256: $(BUILD)/route/done FORCE
	$(call hash_inputs,$(STAGE_COMMON) flow/eco.tcl $(BUILD)/route/$(LEVEL).odb,)
$(BUILD)/eco/done: $(BUILD)/eco/inputs.sha256
	$(call run_stage,eco,flow/eco.tcl,$(BUILD)/route/$(LEVEL).odb,eco)
	@touch $@

# routed layout: extracted timing, views of the partition at each corner, GDS and a picture
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PART_GDS  := $(if $(PART_VIEWS),$(PART_VIEWS)/xsm_part.gds)
# At the top, a last ECO on the routed database mends the ends that the top's ports alone
# bring: hold from input ports and slew at the tap inputs.
ifeq ($(LEVEL),xsm_top)
$(eval $(call layout_stage,port_eco,eco))
ROUTED := port_eco
else
ROUTED := eco
endif

$(BUILD)/final/inputs.sha256: $(BUILD)/$(ROUTED)/done FORCE
	$(call hash_inputs,$(STAGE_COMMON) flow/final.tcl flow/figures.tcl flow/views.tcl flow/stream.py flow/picture.tcl $(PART_GDS) $(BUILD)/$(ROUTED)/$(LEVEL).odb,$(GDS_CELLS))
$(BUILD)/final/done: $(BUILD)/final/inputs.sha256
	$(call run_stage,final,flow/final.tcl,$(BUILD)/$(ROUTED)/$(LEVEL).odb,final)
ifeq ($(LEVEL),xsm_part)
	$(call run_stage,final,flow/views.tcl,$(BUILD)/final/$(LEVEL).odb,slow)
	$(call run_stage,final,flow/views.tcl,$(BUILD)/final/$(LEVEL).odb,typical)
	$(call run_stage,final,flow/views.tcl,$(BUILD)/final/$(LEVEL).odb,fast)
endif
	@$(STREAM) -rd def=$(BUILD)/final/$(LEVEL).def -rd out=$(BUILD)/final/$(LEVEL).gds -rd top=$(LEVEL) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS) $(wildcard $(PART_VIEWS)/*.lef)" \
	  -rd cells="$(GDS_CELLS)" -rd blocks="$(PART_GDS)" -rd allow_empty='fake.*' \
	  -r flow/stream.py > $(BUILD)/final/stream.log 2>&1 || { tail $(BUILD)/final/stream.log; exit 1; }
	@PICTURE_DEF=$(BUILD)/final/$(LEVEL).def PICTURE_PNG=$(BUILD)/final/$(LEVEL).routed.png PICTURE_ZOOM="$(PICTURE_ZOOM)" \
	  $(VIEW) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	@cat $(BUILD)/final/timing.rpt
	@touch $@

# the top starts from the partition's routed views, made first in a make of their own
ifeq ($(LEVEL),xsm_top)
$(PART_VIEWS)/done: FORCE
	@$(MAKE) --no-print-directory $(notdir $(PART_VIEWS)) LEVEL=xsm_part
endif

# run a script of one's own on a saved stage: make script SCRIPT=x.tcl FROM=detail_place [IN=x.odb]
FROM ?= detail_place
IN ?= $(BUILD)/$(FROM)/$(LEVEL).odb
script:
	@STAGE=$(FROM) STAGE_IN=$(IN) STAGE_OUT=$(BUILD)/$(FROM) REPORT_MODE=func \
	  $(PNR) $(SCRIPT)

versions:
	@$(TOOL_VERSIONS)

# Sign-off from a clean build: both levels of the base, then revision B's ECOs on them
# (SIGNOFF_REVS=a leaves revision B out), the sign-off command on each configuration, the
# partitions first, since a top's levels check reads its partition's verdict, one run at a
# time, then the project's own checks, the netlist checks, flat timing and, with revision B,
# its equivalence and the XOR below M1. The base partition's sign-off runs while the top and
# revision B are built. Every step runs, and the target fails at the end if one of them
# failed. Each sign-off run writes its figures to runs/signoff.csv (SIGNOFF_RECORD).
# A configuration counts as passed only on the verdict SIGNOFF PASS in its report: the
# command's exit status is 0 for an OPEN run too (run 42).
# SIGNOFF_CLEAN=0 goes on from a make signoff that was cut short: stages run again only
# where their inputs' content changed, and a configuration's sign-off only where the digest
# of what it reads (scripts/signoff_inputs.sh) differs from that of its last finished run.
SIGNOFF_REVS ?= a b
SIGNOFF_RECORD ?= --record
SIGNOFF_CLEAN ?= 1
SIGNOFF_FAILED := build/signoff/failed
SIGNOFF_ALL := xsm_part xsm_part_b xsm_top xsm_top_b
SIGNOFF_CONFIGS := $(if $(filter a,$(SIGNOFF_REVS)),xsm_part) $(if $(filter b,$(SIGNOFF_REVS)),xsm_part_b) \
                   $(if $(filter a,$(SIGNOFF_REVS)),xsm_top) $(if $(filter b,$(SIGNOFF_REVS)),xsm_top_b)
.PHONY: signoff-builds $(addprefix signoff-config-,$(SIGNOFF_ALL))
signoff:
	@if [ "$(SIGNOFF_CLEAN)" != 0 ]; then \
	  for level in xsm_part xsm_top; do $(MAKE) --no-print-directory clean LEVEL=$$level; done; \
	  rm -rf build/xsm_part_b build/xsm_top_b build/revb build/signoff; fi
	@mkdir -p build/signoff && rm -f $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory final LEVEL=xsm_part
	$(MAKE) --no-print-directory -j2 signoff-builds $(addprefix signoff-config-,$(firstword $(SIGNOFF_CONFIGS)))
	@for config in $(wordlist 2,4,$(SIGNOFF_CONFIGS)); do \
	  $(MAKE) --no-print-directory signoff-config-$$config || exit 1; done
	@failed="$$(cat $(SIGNOFF_FAILED) 2>/dev/null | tr '\n' ' ')"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory test-netlist || failed="$$failed netlist-checks"; \
	$(MAKE) --no-print-directory flat-timing || failed="$$failed flat-timing"; \
	$(if $(filter b,$(SIGNOFF_REVS)),$(MAKE) --no-print-directory equiv-revb REV=b || failed="$$failed equiv-revb"; \
	$(MAKE) --no-print-directory scan-shift reset-sim SIM_REV=b || failed="$$failed netlist-checks-b"; \
	$(MAKE) --no-print-directory xor || failed="$$failed xor";) \
	if [ -n "$$failed" ]; then echo "sign-off failed: $$failed"; exit 1; fi
	@echo "sign-off: every configuration ended in SIGNOFF PASS, and every own check passed"

# the top and revision B, built beside the base partition's sign-off
signoff-builds:
	$(MAKE) --no-print-directory final LEVEL=xsm_top
	$(if $(filter b,$(SIGNOFF_REVS)),$(MAKE) --no-print-directory revb-final LEVEL=xsm_top REV=b)

# one configuration's sign-off; a run that stops or ends short of SIGNOFF PASS is noted in
# build/signoff/failed, and the next configuration goes on
$(addprefix signoff-config-,$(SIGNOFF_ALL)): signoff-config-%:
	@sum=$$(sh scripts/signoff_inputs.sh $*) || { echo "$*" >> $(SIGNOFF_FAILED); exit 0; }; \
	if [ -s build/signoff/$*/report.json ] && [ "$$(cat build/signoff/$*.inputs 2>/dev/null)" = "$$sum" ]; then \
	  echo "sign-off of $*: what it reads is unchanged since its last run, whose report stands"; \
	else \
	  rm -f build/signoff/$*.inputs; \
	  if $(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out build/signoff/$*; \
	  then echo "$$sum" > build/signoff/$*.inputs; else echo "$*" >> $(SIGNOFF_FAILED); fi; \
	fi; \
	python3 -B scripts/checks/signoff_verdict.py build/signoff/$*/report.json || echo "$*" >> $(SIGNOFF_FAILED)

clean:
	rm -rf $(addprefix $(BUILD)/,$(STAGES)) $(BUILD)/times.txt

FORCE:
include test.mk
include scripts/checks/checks.mk

# revision B: patched source tree, its layout ECOs, and the hand-off views
-include eco/eco.mk
-include flow/revb.mk
-include scripts/handoff/handoff.mk
