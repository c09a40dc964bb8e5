# Global route layers and capacity

# Take a tenth of each layer's capacity off instead of the platform's quarter.
# The spine and the strips carry every net of the top between the partitions,
# and at a quarter the global router still had overflow after ten of its extra
# iterations.
set_global_routing_layer_adjustment M2-M7 0.10
set_routing_layers -clock M2-M7
set_routing_layers -signal M2-M7
