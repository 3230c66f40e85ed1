# scratch session of the held-mask routing: every unchanged net is special wiring here, so the
# router routes the changed nets and the branches alone, below the held layers
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(METAL_SCRATCH_DEF)

set_routing_layers -signal $::env(METAL_LAYERS)
global_route -allow_congestion -verbose
lassign [split $::env(METAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $::env(METAL_ROUTE_DRC) \
  -verbose 1
write_def $::env(METAL_ROUTED_DEF)
