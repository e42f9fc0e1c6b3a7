# ============================================================================
# port_registers.tcl : pins of the registers on port paths
# ============================================================================
# Sets ::port_register_pins to the pins reached from the input ports in
# ::port_inputs and the pins that reach an output port, for
# flow/top/port_clock.tcl, which keeps the flops among them. The layout
# tool walks the timing graph with get_fanout and get_fanin.
set ::port_register_pins [concat \
  [get_fanout -from $::port_inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
