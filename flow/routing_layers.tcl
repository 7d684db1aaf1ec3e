# ==============================================================================
# routing_layers.tcl          Routing layers and global-route capacity
# ==============================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# A quarter of each layer's capacity is kept back for pin access and vias,
# except on M6. Over the macro row M6 is the only horizontal layer and
# carries only wires that pass over the macros, with no pin below them, and
# with a quarter kept back the read bus of u_ref_l1_even overflowed 4 gcell
# edges at that macro's pin face by one track each, with tracks free. The
# router's region adjustment can only take capacity away, so M6 keeps back
# a fifth everywhere for the placement, and the global route itself counts
# M6 in full (pre_global_route.tcl).
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6    0.20
set_global_routing_layer_adjustment M7    0.25
