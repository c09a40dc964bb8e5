# Take away the grid's via stacks beside the ports' pins on the routed top (flow/top/thin_stacks.tcl), in a session
# of its own that reads and writes TOP_PIN_STACKS_DB in the results

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TOP_PIN_STACKS_DB).odb $::env(TOP_PIN_STACKS_DB).sdc
source $::env(ZAE_ROOT)/flow/top/thin_stacks.tcl
puts "stacks: [top_clear_pin_stacks $::env(TOP_PIN_STACK_REACH)]"
orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_PIN_STACKS_DB).odb
puts "stacks: done"
