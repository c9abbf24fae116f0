# placed power at TT with a uniform switching activity, before any workload exists
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
foreach view [glob -nocomplain $::env(FLOW_PART_VIEWS)/*.lef] { read_lef $view }
foreach lib $::env(FLOW_CELL_LIBS) { read_liberty [string map {_SS_ _TT_} $lib] }
foreach lib $::env(FLOW_MACRO_LIBS) { read_liberty $lib }
read_db $::env(STAGE_IN)
read_sdc $::env(FLOW_SDC_FUNC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# data nets toggle on one edge in five
# the timer clocks every macro on every edge, gated or not, so the macro figure is an upper bound
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2

report_power > $::env(STAGE_OUT)/power_estimate.rpt
report_power
