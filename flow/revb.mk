# Revision B, a metal-only respin of the routed base, is built in build/<level>_b with REV=b.
# Its ECO reads the base's routed database as it stands: no stage of the base runs from here.
ifeq ($(REV),b)

.PHONY: revb-synth revb revb-final equiv-revb equiv-revb-selftest

BASE_BUILD := build/$(LEVEL)
REVB_BUILD := build/$(LEVEL)_b
REVB_TREE  := build/revb/tree

# The tree is made again only when the content of a patch or of a copied source has changed,
# since benches of revision B may be reading it.
REVB_TREE_STALE := $(if $(filter $(REVB_SOURCES_HASH),$(shell cat $(REVB_TREE)/sources.sha256 2>/dev/null)),,stale)
REVB_TREE_DEP   := $(if $(REVB_TREE_STALE),revb-tree)

# the same file order as the base: the package first, then every module by name
revb_sources = $(REVB_TREE)/$(RTL_PACKAGE) $(filter-out $(REVB_TREE)/$(RTL_PACKAGE),$(sort $(wildcard $(REVB_TREE)/rtl/*.sv)))

ifeq ($(LEVEL),xsm_top)
REVB_PART_VIEWS := build/xsm_part_b/final
REVB_PART_GDS   := $(REVB_PART_VIEWS)/xsm_part.gds
endif
REVB_COMMON = tools/tools.mk flow/setup.tcl tools/hooks.tcl $(SDC_FUNC) $(SDC_SHIFT) \
  $(if $(REVB_PART_VIEWS),$(wildcard $(REVB_PART_VIEWS)/*.lef $(REVB_PART_VIEWS)/*.lib))

# revb-final makes the synthesized netlist too, which sign-off and the equivalence read
revb-synth: $(REVB_BUILD)/synth/done
revb: $(REVB_BUILD)/revb/done
revb-final: $(REVB_BUILD)/synth/done $(REVB_BUILD)/final/done

# the recipes below run in the revision B folder and, at the top, on its partition views
$(REVB_BUILD)/%: BUILD := $(REVB_BUILD)
$(REVB_BUILD)/%: export FLOW_PART_VIEWS := $(REVB_PART_VIEWS)

# synthesis, with the base's script and settings
$(REVB_BUILD)/synth/inputs.sha256: $(REVB_TREE_DEP) FORCE
	$(call hash_inputs,$(revb_sources) tools/synth.tcl tools/tools.mk $(SDC_FUNC),$(SYNTH_LIBS) $(SYNTH_LEFS) $(DONT_USE) $(KEEP_UNITS) $(BLACKBOX))

$(REVB_BUILD)/synth/done: $(REVB_BUILD)/synth/inputs.sha256
	@echo "== $(LEVEL) revision B synth"
	@start=$$(date +%s); \
	SYNTH_SOURCES="$(revb_sources)" SYNTH_OUT=$(REVB_BUILD)/synth $(SYNTH) > $(REVB_BUILD)/synth/synth.log 2>&1; rc=$$?; \
	echo "synth $$(( $$(date +%s) - start )) s rc=$$rc" >> $(REVB_BUILD)/times.txt; \
	if [ $$rc -ne 0 ]; then tail -20 $(REVB_BUILD)/synth/synth.log; exit $$rc; fi
	@test -s $(REVB_BUILD)/synth/$(LEVEL).v
	@touch $@

# the ECO, on the database that the base's final stage reads
$(REVB_BUILD)/revb/inputs.sha256: $(if $(REVB_PART_VIEWS),$(REVB_PART_VIEWS)/done) FORCE
	$(call hash_inputs,$(REVB_COMMON) $(FLOW_DIR)/revb.tcl $(call sourced,revb) $(BASE_BUILD)/$(ROUTED)/$(LEVEL).odb,)

$(REVB_BUILD)/revb/done: $(REVB_BUILD)/revb/inputs.sha256
	$(call run_stage,revb,$(FLOW_DIR)/revb.tcl,$(BASE_BUILD)/$(ROUTED)/$(LEVEL).odb,revb)
	@cat $(REVB_BUILD)/revb/timing.rpt
	@touch $@

# the base's final stage, views at each corner and GDS, on the ECO database
$(REVB_BUILD)/final/inputs.sha256: $(REVB_BUILD)/revb/done FORCE
	$(call hash_inputs,$(REVB_COMMON) flow/final.tcl flow/figures.tcl flow/views.tcl flow/stream.py flow/picture.tcl $(REVB_PART_GDS) $(REVB_BUILD)/revb/$(LEVEL).odb,$(GDS_CELLS))

$(REVB_BUILD)/final/done: $(REVB_BUILD)/final/inputs.sha256
	$(call run_stage,final,flow/final.tcl,$(REVB_BUILD)/revb/$(LEVEL).odb,final)
ifeq ($(LEVEL),xsm_part)
	$(call run_stage,final,flow/views.tcl,$(REVB_BUILD)/final/$(LEVEL).odb,slow)
	$(call run_stage,final,flow/views.tcl,$(REVB_BUILD)/final/$(LEVEL).odb,typical)
	$(call run_stage,final,flow/views.tcl,$(REVB_BUILD)/final/$(LEVEL).odb,fast)
endif
	@$(STREAM) -rd def=$(REVB_BUILD)/final/$(LEVEL).def -rd out=$(REVB_BUILD)/final/$(LEVEL).gds -rd top=$(LEVEL) \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(FLOW_LEFS) $(wildcard $(REVB_PART_VIEWS)/*.lef)" \
	  -rd cells="$(GDS_CELLS)" -rd blocks="$(REVB_PART_GDS)" -rd allow_empty='fake.*' \
	  -r flow/stream.py > $(REVB_BUILD)/final/stream.log 2>&1 || { tail $(REVB_BUILD)/final/stream.log; exit 1; }
	@PICTURE_DEF=$(REVB_BUILD)/final/$(LEVEL).def PICTURE_PNG=$(REVB_BUILD)/final/$(LEVEL).routed.png PICTURE_ZOOM="$(PICTURE_ZOOM)" \
	  $(VIEW) flow/picture.tcl > $(REVB_BUILD)/final/picture.log 2>&1
	@cat $(REVB_BUILD)/final/timing.rpt
	@touch $@

# the top's partitions are revision B partitions, made first in a make of their own
ifeq ($(LEVEL),xsm_top)
$(REVB_PART_VIEWS)/done: FORCE
	@$(MAKE) --no-print-directory revb-final LEVEL=xsm_part REV=b
endif

# Equivalence of each revised netlist with the patched RTL, as the base's equiv target does,
# in each level's own folder: the partition alone, the top with the partition as a box.
revb_equiv_dir = build/$(1)_b/equiv

# level: the netlist of the final DEF, the reference and the synthesis stages that guide the
# proof, then the proof. In the checker's copy of the netlist, the spare flops that hold
# registers take the names that synthesis gives those registers, since the checker pairs
# registers by name.
define revb_equiv
	@echo "== equivalence $(1), revision B"
	@mkdir -p $(call revb_equiv_dir,$(1))/in/synth
	@NETLIST_LEFS="$(FLOW_LEFS) $(if $(filter xsm_top,$(1)),build/xsm_part_b/final/xsm_part.lef)" \
	  NETLIST_DEF=build/$(1)_b/final/$(1).def NETLIST_OUT=$(call revb_equiv_dir,$(1))/netlist.v \
	  $(NETLIST_WRITER) scripts/sim/write_netlist.tcl > $(call revb_equiv_dir,$(1))/netlist.log 2>&1 || \
	  { tail -20 $(call revb_equiv_dir,$(1))/netlist.log; exit 1; }
	@$(EQUIV_REF) --top $(1) $(EQUIV_LIBS) $(if $(filter xsm_top,$(1)),--blackbox xsm_part) --remove-port scan_out \
	  --findings $(call revb_equiv_dir,$(1))/in/ref.findings -o $(call revb_equiv_dir,$(1))/in/ref.v $(revb_sources) \
	  > $(call revb_equiv_dir,$(1))/in/ref.log 2>&1 || { tail -20 $(call revb_equiv_dir,$(1))/in/ref.log; exit 1; }
	@rm -rf $(call revb_equiv_dir,$(1))/in/synth/stages
	@EQUIV_STAGES=$(call revb_equiv_dir,$(1))/in/synth/stages SYNTH_TOP=$(1) \
	  SYNTH_SOURCES="$(revb_sources)" SYNTH_OUT=$(call revb_equiv_dir,$(1))/in/synth \
	  SYNTH_SDC=flow/constraints/$(1).func.sdc SYNTH_KEEP="$(if $(filter xsm_top,$(1)),$(TOP_UNITS),$(PART_UNITS))" \
	  SYNTH_BLACKBOX="$(if $(filter xsm_top,$(1)),xsm_part)" \
	  $(EQUIV_SYNTH) > $(call revb_equiv_dir,$(1))/in/synth/synth.log 2>&1 || \
	  { tail -20 $(call revb_equiv_dir,$(1))/in/synth/synth.log; exit 1; }
	@cmp -s $(call revb_equiv_dir,$(1))/in/synth/$(1).v build/$(1)_b/synth/$(1).v || \
	  echo "note: the netlist differs from build/$(1)_b/synth, so the stages guide the proof less"
	@awk 'NR == FNR { if (!/^#/) { gsub("/", ".", $$1); synth[$$1] = $$3 }; next } \
	  !/^#/ { if (!($$2 in synth)) { print "no synthesized register " $$2 > "/dev/stderr"; exit 1 }; print $$1, synth[$$2] }' \
	  build/$(1)_b/synth/registers.tsv build/$(1)_b/revb/registers.txt > $(call revb_equiv_dir,$(1))/in/names.txt
	@python3 scripts/sim/edit_netlist.py --module $(1) --drop-port scan_out \
	  $$([ -s $(call revb_equiv_dir,$(1))/in/names.txt ] && echo --rename $(call revb_equiv_dir,$(1))/in/names.txt) \
	  $(call revb_equiv_dir,$(1))/netlist.v $(call revb_equiv_dir,$(1))/in/net.v > $(call revb_equiv_dir,$(1))/in/edit.log
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@JOB@|net|g" tools/equiv/$(1).yaml > $(call revb_equiv_dir,$(1))/net.yaml
	@( cd -P $(call revb_equiv_dir,$(1)) && rm -f net.json && $(EQUIV) net.yaml > net.out 2>&1 ); rc=$$?; \
	  $(EQUIV_RESULT) $(call revb_equiv_dir,$(1))/net.out | fold -s -w 120; \
	  echo "exit $$rc"; exit $$rc
endef

equiv-revb: $(REVB_TREE_DEP)
	@$(MAKE) --no-print-directory revb-final LEVEL=xsm_top REV=b
	$(call revb_equiv,xsm_part)
	$(call revb_equiv,xsm_top)

# Each fault of the list, planted in a copy of a revised netlist that equiv-revb wrote, must
# make the check fail: with a difference (exit 1), or with no proof (exit 2) where the fault
# shows only deep in a run, as in the CFAR. A proof, or a refused input, fails the self-test.
REVB_FAULTS := tests/cases/revb/equiv_faults.txt

equiv-revb-selftest:
	@grep -v '^#' $(REVB_FAULTS) | while read level net; do \
	  folder=build/$${level}_b/equiv; \
	  echo "-- $$level with the reader of $$net inverted"; \
	  [ -s $$folder/netlist.v ] && [ -s $$folder/in/ref.v ] || { echo "no proof inputs in $$folder: run equiv-revb first"; exit 1; }; \
	  python3 scripts/sim/edit_netlist.py --module $$level --drop-port scan_out --invert-reader $$net \
	    $$([ -s $$folder/in/names.txt ] && echo --rename $$folder/in/names.txt) \
	    $$folder/netlist.v $$folder/in/fault.v > $$folder/fault.edit.log 2>&1 || { cat $$folder/fault.edit.log; exit 1; }; \
	  grep -q 'made BUF' $$folder/fault.edit.log || { echo "the fault was not planted"; exit 1; }; \
	  sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@JOB@|fault|g" tools/equiv/$$level.yaml > $$folder/fault.yaml; \
	  ( cd -P $$folder && rm -f fault.json && $(EQUIV) fault.yaml > fault.out 2>&1 ); rc=$$?; \
	  $(EQUIV_RESULT) $$folder/fault.out | fold -s -w 120; \
	  if [ $$rc -eq 1 ] || [ $$rc -eq 2 ]; then echo "failed as it must (exit $$rc)"; else echo "exit $$rc: the check must fail here"; exit 1; fi; \
	done

endif
