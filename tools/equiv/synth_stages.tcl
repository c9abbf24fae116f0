# The flow's synthesis, with the inner stages written for the equivalence checker. They
# leave the netlist as it is, so it must match the flow's own byte for byte.
rename synthesize flow_synthesize
proc synthesize {args} { flow_synthesize {*}$args -stages $::env(EQUIV_STAGES) }
source tools/synth.tcl
