foreach lef $::env(NETLIST_LEFS) { read_lef $lef }
read_def $::env(NETLIST_DEF)

# taps, fill and decaps carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
