# hand-off views of both levels for chip integration, from each revision's routed database
.PHONY: handoff

HANDOFF_REVS    ?= a b
HANDOFF_SOURCE  ?= build
HANDOFF_OUT     := build/handoff
HANDOFF_WORK    := build/handoff_work/runs
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS := slow:SS typical:TT fast:FF

handoff: THREADS = $(HANDOFF_THREADS)

# Every level and revision asked for must have its routed results before any view is made.
# The partition's LEF is the final stage's, which opens M6 between the supply straps. The
# results are copied first and must be older than the final stage's done mark, because a
# stage that runs again rewrites them one by one before it marks itself done.
handoff_files = $$level.odb $$level.gds $$level.v $$level.func.sdc $$level.shift.sdc $$([ $$level = xsm_part ] && echo $$level.lef)
handoff_source = $(HANDOFF_SOURCE)/$$level$$([ $$rev = b ] && echo _b)/final

# Each corner's SPEF and timing view come from sessions of their own, since a session with
# several corners loaded gives every view the slow corner's delays. The timing views are
# flow/views.tcl's, which reads the SPEF beside the database, so each corner works in a
# folder with a link to the database and that corner's SPEF. The top is timed with the
# partition's hand-off views of the same revision.
handoff:
	@for rev in $(HANDOFF_REVS); do for level in xsm_part xsm_top; do \
	  for file in done $(handoff_files); do \
	    if [ ! -e $(handoff_source)/$$file ]; then \
	      echo "hand-off: no $(handoff_source)/$$file, revision $$rev of $$level has no routed results"; exit 1; fi; \
	  done; \
	done; done
	@mkdir -p $(HANDOFF_OUT); \
	run() { \
	  start=$$(date +%s); \
	  LEVEL=$$level THREADS=$(THREADS) STAGE=handoff STAGE_IN=$$3 STAGE_OUT=$$4 REPORT_MODE=$$corner \
	  FLOW_SDC_FUNC=flow/constraints/$$level.func.sdc FLOW_SDC_SHIFT=flow/constraints/$$level.shift.sdc \
	  FLOW_PART_VIEWS=$$([ $$level = xsm_top ] && echo $(HANDOFF_OUT)/xsm_part/$$rev) \
	  $(PNR) $$1 > $$2 2>&1 || { tail -20 $$2; echo "hand-off: $$1 failed for $$level $$rev $$corner, see $$2"; return 1; }; \
	  echo "$$level $$rev $$(basename $$1) $$corner $$(( $$(date +%s) - start )) s" >> $(HANDOFF_OUT)/times.txt; \
	}; \
	for rev in $(HANDOFF_REVS); do for level in xsm_part xsm_top; do \
	  routed=$(handoff_source); out=$(HANDOFF_OUT)/$$level/$$rev; work=$(HANDOFF_WORK)/$$level/$$rev; \
	  echo "== hand-off $$level, revision $$rev, from $$routed"; \
	  rm -rf $$out $$work; mkdir -p $$out $$work/inputs; \
	  stamp=$$(stat -c %Y $$routed/done); \
	  for file in $(handoff_files); do \
	    changed=$$(stat -c %Y $$routed/$$file); cp $$routed/$$file $$work/inputs/ || exit 1; \
	    if [ $$changed -gt $$stamp ] || [ $$(stat -c %Y $$routed/$$file) -ne $$changed ]; then \
	      echo "hand-off: $$routed/$$file is newer than the stage's done mark, the stage is running again"; exit 1; fi; \
	    [ $$file = $$level.odb ] || cp $$work/inputs/$$file $$out/ || exit 1; \
	  done; \
	  database=$$(realpath $$work/inputs/$$level.odb); \
	  for pair in $(HANDOFF_CORNERS); do \
	    corner=$${pair%:*}; mark=$${pair#*:}; mkdir -p $$work/$$corner; \
	    ln -s $$database $$work/$$corner/$$level.odb; \
	    run scripts/handoff/extract.tcl $$work/$$corner/extract.log $$work/$$corner/$$level.odb $$work/$$corner || exit 1; \
	    run flow/views.tcl $$work/$$corner/views.log $$work/$$corner/$$level.odb $$work/$$corner || exit 1; \
	    cp $$work/$$corner/$$level.spef $$out/$${level}_$$mark.spef && cp $$work/$$corner/$${level}_$$mark.lib $$out/ || exit 1; \
	  done; \
	  if [ $$level = xsm_top ]; then \
	    corner=slow; run scripts/handoff/abstract.tcl $$work/abstract.log $$work/slow/$$level.odb $$out || exit 1; \
	  fi; \
	  for file in $$level.lef $${level}_SS.lib $${level}_TT.lib $${level}_FF.lib; do \
	    [ -s $$out/$$file ] || { echo "hand-off: $$out/$$file was not written"; exit 1; }; \
	  done; \
	  if cmp -s $$out/$${level}_SS.lib $$out/$${level}_FF.lib; then echo "hand-off: $$level SS and FF views are the same"; exit 1; fi; \
	  echo "$$(realpath $$routed/$$level.odb) $$(sha256sum < $$database | cut -d' ' -f1)" > $$out/source.txt; \
	  (cd $$out && sha256sum $$(ls | grep -v manifest) > manifest.sha256); \
	  ls -l $$out | tail -n +2; \
	done; done
