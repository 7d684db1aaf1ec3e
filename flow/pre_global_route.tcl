# ==============================================================================
# pre_global_route.tcl        Global-route capacity of M6
# ==============================================================================
# No cell has a pin on M6, and over the macro row it carries only wires that
# pass over the macros, so its reserve is for the via stacks to M7 alone,
# which carries 2.4% of the wires. With a fifth kept back, as the placement
# estimates it, the global route of the 1.3 netlist left one gcell edge at
# the west face of u_ref_l0_odd one track over, where the outputs of four
# gates in the channel leave east over the macro, with tracks free. More
# rip-up passes and 18% kept back changed nothing, and a region adjustment
# that kept the fifth over the logic band alone overflowed 107 edges. The
# global route therefore counts M6 in full.
set_global_routing_layer_adjustment M6 0
