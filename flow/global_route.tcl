# signals and clocks on M2 to M7
# run r17 held the clock nets above the leaves to M6 and M7, and the routed core_clk tree
# spread to 145.6 ps at SS against r16's 112.6 ps, because the other branches sped up while
# the level net over the east end of the foot still took about 100 ps a stage
set_routing_layers -signal M2-M7

# capacity held back per layer
# set here rather than at the floorplan because the placer reads them too and would inflate cells
foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.20} {
    set_global_routing_layer_adjustment $layer $adjustment
}
