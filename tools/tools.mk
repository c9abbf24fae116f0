THREADS ?= 8

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
VIEW_TOOL  := openroad
SIGNOFF    := signoff

# Sign-off workers. Most of a top's run (run 60, four workers: 70 of 138 minutes) is DRC
# in 652 windows of up to 10.5 MB of GDS, one single-threaded process each, and its mutants
# take 31 more; eight workers shorten both, and the release run's peak memory is recorded
# beside its figures.
SIGNOFF_JOBS ?= 8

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
