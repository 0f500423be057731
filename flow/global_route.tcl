# -----------------------------------------------------------------------------
# global_route.tcl
# Layer capacity and clock layers for global routing
# -----------------------------------------------------------------------------

# Metal2 and Metal3 carry the pin access and most of the local traffic, so
# their capacity is reduced more than that of the upper layers, which keeps
# the detailed router's work on them short. Metal2 at 0.65 left 18 edges
# over capacity at the SRAM pin rows of the channels, 0.45 left five.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.50
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# Weak drivers on long wires read far worse in the sign-off's extraction than
# in the flow's: in R18f an a22oi_1 drove 137 fF at a 1.78 ns slew, and its
# path met by 0.147 ns in the flow and missed by 0.182 ns at sign-off. The
# repair on global-route wires therefore holds every data net to a slew of
# 1.0 ns, which the library alone does not ask for.
set_max_transition 1.0 [current_design]
