# landing checks, in the order CI runs them
.PHONY: test test-model test-bench

test: test-model test-bench

test-model:
	python3 model/test_model.py
	mkdir -p build/ci
	python3 scripts/gen_twiddle_rom.py --output build/ci/xsm_twiddle_rom.sv
	cmp build/ci/xsm_twiddle_rom.sv rtl/xsm_twiddle_rom.sv

test-bench:
	$(SIGNOFF) run signoff/xsm_top.toml --only lock,design,bench,coverage,mutants --out build/ci/xsm_top.function
	$(SIGNOFF) run signoff/xsm_part.toml --only lock,design,bench --out build/ci/xsm_part.function
