# netlist step of the functional ECO, sourced by flow/sat_eco.tcl
# update_netlist pairs registers, memories and ports by name, proves which
# nets of the layout already carry the new netlist's signals, and adds gates
# only for the rest; it drops the wires of the nets whose pins it changes
# The spare sets must be in the new netlist as they stand. Held cells that it
# lacks stay, but it rewires the chains around them and takes out the buffers
# beside them, and a change to a held cell stops it with ECO-0017.
proc eco_netlist_update {netlist} {
  return [update_netlist $netlist]
}
