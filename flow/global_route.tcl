# Routing layers for global routing

# Reserve more of the lower layers for pin access, which roughly halves
# detailed routing on IHP at this size. The adjustments for Metal2 to
# Metal5 come from PMR_GRT_ADJUSTMENTS in flow/config.mk, where their
# source is given.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(PMR_CLOCK_MIN_LAYER)-$::env(MAX_ROUTING_LAYER)
set adjustments $::env(PMR_GRT_ADJUSTMENTS)
if {[llength $adjustments] != 4} {
  utl::error FLW 192 "PMR_GRT_ADJUSTMENTS needs four values, for Metal2 to Metal5: '$adjustments'."
}
foreach layer {Metal2 Metal3 Metal4 Metal5} adjustment $adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
utl::info FLW 193 "Global-route adjustments, Metal2 to Metal5: $adjustments."
