# Clock arrivals by clock gate

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CHANNEL_ARRIVAL_STAGE)
load_design $stage.odb $stage.sdc
source $::env(ZAE_ROOT)/flow/channel/report.tcl
set_propagated_clock [all_clocks]
if {[string match 5* $stage]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The clock gate that a net hangs from through buffers and inverters, or the tree's root
proc gate_of {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return root
    }
    set net [$input getNet]
  }
  return root
}

# Group the registers' arrivals at the slow corner by gate, latest gate first.
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} {
  utl::error FLW 951 "arrival: clk reaches no register with a propagated arrival in $stage"
}
set corner [lindex $::env(CORNERS) 0]
set groups {}
dict for {pin corners} $pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm CLK] getNet]
  dict lappend groups [gate_of $net] [sta::time_sta_ui [dict get $corners $corner]]
}
set rows {}
dict for {gate times} $groups {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $gate [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach row [lsort -real -decreasing -index 2 $rows] {
  lassign $row gate count mean low high
  puts [format "arrival: %-70s %5d registers, mean %.1f ps, %.1f to %.1f ps" $gate $count $mean $low $high]
}
