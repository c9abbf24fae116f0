# landing checks, in the order CI runs them
.PHONY: test test-model test-bench test-flow test-early gate-selftest

include scripts/sim/sim.mk

# the bench, coverage and mutants read only the RTL, so they run beside the layout flow
test: test-model checks-selftest gate-selftest
	$(MAKE) --no-print-directory --output-sync=target -j2 test-bench test-flow
	$(MAKE) --no-print-directory floorplan-check test-netlist test-early test-revb

test-model:
	python3 model/test_model.py
	mkdir -p build/ci
	python3 scripts/gen_twiddle_rom.py --output build/ci/xsm_twiddle_rom.sv
	cmp build/ci/xsm_twiddle_rom.sv rtl/xsm_twiddle_rom.sv

test-bench:
	$(SIGNOFF) run signoff/xsm_top.toml --only lock,design,bench,coverage,mutants --out build/ci/xsm_top.function
	$(SIGNOFF) run signoff/xsm_part.toml --only lock,design,bench --out build/ci/xsm_part.function

# the flow at full size through detailed routing, partition first since the top reads its views
test-flow:
	$(MAKE) LEVEL=xsm_part final
	$(MAKE) LEVEL=xsm_part script SCRIPT=flow/gate.tcl FROM=final
	python3 scripts/flow_gate.py --level xsm_part --folder build/xsm_part/final
	$(MAKE) LEVEL=xsm_top final
	$(MAKE) LEVEL=xsm_top script SCRIPT=flow/gate.tcl FROM=final
	python3 scripts/flow_gate.py --level xsm_top --folder build/xsm_top/final

gate-selftest:
	! python3 scripts/flow_gate.py --level bad --folder tests/cases/gate --pending /dev/null

test-early:
	$(SIGNOFF) run signoff/xsm_part.toml --early build/xsm_part/detail_place/xsm_part.def --out build/ci/xsm_part.early
	$(SIGNOFF) run signoff/xsm_top.toml --early build/xsm_top/detail_place/xsm_top.def --out build/ci/xsm_top.early

# checks of the routed levels: scan shift, reset from X, equivalence with the RTL, and the
# flat timing and XOR checks on their bad inputs.
# They run in a make of their own, since which stage and views they read is decided when
# the makefile is read, and in a clean checkout the flow has written nothing by then.
.PHONY: test-netlist
test-netlist:
	$(MAKE) --no-print-directory scan-shift reset-sim equiv sim-selftest flat-timing-selftest xor-selftest

# revision B: its bench on the patched sources, then both levels' ECOs on the routed base
.PHONY: test-revb
test-revb:
	$(MAKE) --no-print-directory revb-tree
	$(SIGNOFF) run signoff/xsm_top_b.toml --only lock,design,bench --out build/ci/xsm_top_b.function
	$(SIGNOFF) run signoff/xsm_part_b.toml --only lock,design,bench --out build/ci/xsm_part_b.function
	$(MAKE) --no-print-directory revb-final LEVEL=xsm_top REV=b

