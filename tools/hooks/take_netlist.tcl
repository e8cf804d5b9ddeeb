# the routed design takes on the netlist of ECO_NETLIST, keeping the cells and wires that still serve
puts "nets with other pins: [update_netlist $::env(ECO_NETLIST)]"
