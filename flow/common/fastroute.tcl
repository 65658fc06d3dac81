set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25

# The slice's M5 holds supply straps and short jogs (under 20% used). At 25% the jogs
# of the forward pins around the corners of the bank stack, in the margin west of the
# core, overflowed it by two.
if {$::env(STLF_LEVEL) eq "slice"} {
  set_global_routing_layer_adjustment M5 0.15
}

# At the top, M7 is the only vertical layer over S1 for S0's south buses, and over
# the slices it carries straight wires with no pins. At 25% the global route swung
# between 110 and 240 overflow from iteration 10 to 25, at 10% it fell to 4 by
# iteration 15.
# M6 likewise carries the top's clock trunks and crosses the slices only on the
# reserved tracks. At 25% the layer assignment left 1,186 overflow on M6 with 2 in
# the two-dimensional route, at 10% none.
if {$::env(STLF_LEVEL) eq "top"} {
  set_global_routing_layer_adjustment M7 0.1
  set_global_routing_layer_adjustment M6 0.1
}

# Clock nets are held to the trunk layers from root to leaf. The leaves could use lower
# layers, but the router takes one range for every clock net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
