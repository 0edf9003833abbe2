# The routed top takes on the ECO's target netlist. Registers, blocks and ports pair by name; every
# cell whose signal still serves stays where it is, and the changed cones come in from the new netlist.
update_netlist -top rcb_top [setting ECO_TARGET]
