THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
VIEW_TOOL  := openroad
SIGNOFF    := signoff

# a whole sign-off of 100,000 cells fits the machine's memory with four workers
SIGNOFF_JOBS ?= 4

# synthesis reads its settings from the environment, see tools/synth.tcl
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# place and route runs one stage script and exits
PNR = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# pictures need the open tool's drawing, which runs headless
VIEW = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -threads $(THREADS) -exit

# GDS from the DEF and the cells' layouts, by KLayout's own Python
STREAM_TOOL := klayout
STREAM = $(STREAM_TOOL) -zz

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(VIEW_TOOL) -version; $(STREAM_TOOL) -v

include tools/sim.mk
