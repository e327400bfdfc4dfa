# signals on M2 to M7, and the clock nets above the leaves on M6 and M7
# in run r16 the core_clk level nets over the plate banks took M4 and M5 and cost 127 to
# 140 ps a stage against about 60 ps estimated; on M6 and M7 the tree's global-route
# spread fell from 132 to 101 ps on the same tree
set_routing_layers -signal M2-M7 -clock M6-M7

# capacity held back per layer
# set here rather than at the floorplan because the placer reads them too and would inflate cells
foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.25 M5 0.25 M6 0.20 M7 0.20} {
    set_global_routing_layer_adjustment $layer $adjustment
}
