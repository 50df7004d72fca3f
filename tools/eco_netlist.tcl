# netlist step of the functional ECO, sourced by flow/sat_eco.tcl
# update_netlist pairs registers, memories and ports by name, proves which
# nets of the layout already carry the new netlist's signals, and adds gates
# only for the rest; it drops the wires of the nets whose pins it changes
proc eco_netlist_update {netlist} {
  return [update_netlist $netlist]
}
