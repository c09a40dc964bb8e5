# After detailed placement

# put the resizer's new buffers on the supply nets
global_connect

# a DEF of the placed partition for its picture
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
