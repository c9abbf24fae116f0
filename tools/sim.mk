SIM_TOOL   := poppy
EQUIV_TOOL := eqcheck
SIM_THREADS ?= 3

# four-state simulation of a netlist from X, compiled and run in one call, with the
# cells' timing left out
SIM = $(SIM_TOOL) sim -nospecify --threads $(SIM_THREADS) --seed 1

# the flow's synthesis again, with the inner stages that guide the proof
EQUIV_SYNTH = THREADS=$(SIM_THREADS) $(SYNTH_TOOL) tools/equiv/synth_stages.tcl

# reference for the proof, one flat module of word-level cells
EQUIV_REF = $(SYNTH_TOOL) ref

# Exit 0 is a proof. 1 is a difference, 2 no answer within the budget, 3 and up a refused input.
EQUIV = $(EQUIV_TOOL) --config

# netlists from placed or routed DEF, and flat timing across the hierarchy
NETLIST_WRITER = $(VIEW_TOOL) -no_init -no_splash -threads $(SIM_THREADS) -exit
FLAT_TIMER = $(PNR_TOOL) -no_init -no_splash -threads $(SIM_THREADS) -exit

# the checker's closing line
EQUIV_RESULT = grep -h -o 'Verdict: .*'
