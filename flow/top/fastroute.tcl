# Global route layers and capacity

# Hold back a tenth of M2 and M3, where the cells' pins and rails need room
# for access, and a twentieth of M4 to M7. The spine carries every top net
# between the columns on M4 and M6, and the free M6 bands over the partitions
# are reached only through M7; their wires run long and straight.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.10
set_global_routing_layer_adjustment M4-M7 0.05
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
