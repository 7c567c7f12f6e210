source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

# scan_en changes only while the clock runs at the shift period, and sign-off holds it constant in
# every mode. Its setup at the functional period is left out, as in the flow's clock tree stage.
set_false_path -setup -from [get_ports scan_en]
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
set ::gate_cell $::env(ECO_GATE_CELL)
set ::repeater_cell $::env(ECO_REPEATER_CELL)

# The router keeps the start's wires and reroutes only the nets that the edits touch.
global_route -start_incremental

# SITES
# Each new cell takes the place of the nearest filler or decap cell that is at least as wide, so no
# start cell moves. The remainder of that gap is filled again after routing. Cells in the rows along
# the die edge left pins walled in by the port wires, so the new cells keep 4 um from the core edge.
set margin [expr { int(4.0 * $::dbu) }]
set core [$::block getCoreArea]
set ::fillers {}
foreach inst [$::block getInsts] {
  if { ![string match FILLER_* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] >= [$core xMin] + $margin && [$box xMax] <= [$core xMax] - $margin &&
       [$box yMin] >= [$core yMin] + $margin && [$box yMax] <= [$core yMax] - $margin } {
    lappend ::fillers $inst
  }
}
set ::touched_nets {}

proc take_site { name cell x y } {
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set best {}
  set best_distance {}
  foreach filler $::fillers {
    if { [[$filler getMaster] getWidth] < $width } {
      continue
    }
    lassign [$filler getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best_distance == {} || $distance < $best_distance } {
      set best $filler
      set best_distance $distance
    }
  }
  if { $best == {} } {
    error "no free site for $name"
  }
  lassign [$best getLocation] fx fy
  set orient [$best getOrient]
  set index [lsearch -exact $::fillers $best]
  set ::fillers [lreplace $::fillers $index $index]
  odb::dbInst_destroy $best
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $fx $fy
  $inst setPlacementStatus PLACED
  puts [format "eco: %s %s at (%.3f, %.3f) um" $name $cell [expr { $fx / double($::dbu) }] [expr { $fy / double($::dbu) }]]
  return $inst
}

proc pin_location { port } {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc touch { net } {
  if { [lsearch -exact $::touched_nets $net] < 0 } {
    lappend ::touched_nets $net
  }
}

# REPEATERS
# Each reset reaches its gates over a chain of repeaters along the die edge, about 55 um apart.
proc add_repeater { name input x y } {
  set inst [take_site $name $::repeater_cell $x $y]
  set output [odb::dbNet_create $::block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  touch $input
  touch $output
  return $output
}

# GATES
# The gate goes ahead of the buffers and inverter pairs that drive the port, so that the port keeps its
# driver and its wire. The chain is walked back from the port while each stage is a buffer or an
# inverter whose output has no other load, and the gate takes the input of the farthest stage that
# leaves an even number of inversions to the port.
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return {}
}

proc add_gate { port reset } {
  set net [[$::block findBTerm $port] getNet]
  set inversions 0
  set entry {}
  while { 1 } {
    set driver [driver_of $net]
    set inst [$driver getInst]
    set function [[$inst getMaster] getName]
    set loads [expr { [llength [$net getITerms]] - 1 + [llength [$net getBTerms]] }]
    if { ![regexp {^(BUF|INV)} $function kind] || $loads != 1 } {
      break
    }
    if { $kind == "INV" } {
      incr inversions
    }
    set input [$inst findITerm A]
    if { $inversions % 2 == 0 } {
      set entry $input
    }
    set net [$input getNet]
  }
  if { $entry == {} } {
    error "no buffer drives $port"
  }
  set source [$entry getNet]
  set stage [$entry getInst]
  lassign [$stage getLocation] x y
  set inst [take_site eco1_gate_$port $::gate_cell $x $y]
  set gated [odb::dbNet_create $::block eco1_${port}_gated]
  $entry disconnect
  $entry connect $gated
  [$inst findITerm A] connect $source
  [$inst findITerm B] connect $reset
  [$inst findITerm Y] connect $gated
  touch $source
  touch $gated
  touch $reset
  puts "eco: $port gated ahead of [$stage getName]"
}

proc stage_location { port } {
  set net [[$::block findBTerm $port] getNet]
  return [[[driver_of $net] getInst] getLocation]
}

# CORE RESET FEEDS
# All six clk outputs leave by the south edge. One chain of repeaters runs west of rst_n and one east,
# each with a stop at the output buffers that it passes.
set reset_port [[$::block findBTerm rst_n] getNet]
set west [add_repeater eco1_rst_n_west0 $reset_port {*}[pin_location rst_n]]
add_gate mem_req_valid $west
set west [add_repeater eco1_rst_n_west1 $west {*}[stage_location mem_req_valid]]
add_gate link0_rsp_valid $west
set west [add_repeater eco1_rst_n_west2 $west {*}[stage_location link0_rsp_valid]]
add_gate link0_req_ready $west

set east [add_repeater eco1_rst_n_east0 $reset_port {*}[pin_location rst_n]]
add_gate mem_cpl_ready $east
set east [add_repeater eco1_rst_n_east1 $east {*}[stage_location link1_rsp_valid]]
add_gate link1_rsp_valid $east
add_gate link1_req_ready $east

# APB RESET FEED
# presetn and the buffer ahead of pready's inverter pair are 16 um apart on the north edge.
set apb_reset [[$::block findBTerm presetn] getNet]
set feed [add_repeater eco1_presetn0 $apb_reset {*}[pin_location presetn]]
add_gate pready $feed

# POWER
global_connect
check_placement -verbose

# ROUTING
# The touched nets lose their wires and are routed again, globally and then in detail.
foreach net $::touched_nets {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $::touched_nets] nets to route: [lsort [lmap net $::touched_nets { $net getName }]]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco1_congestion.rpt

# The router drops the start's wires that reach past the die, which the port pins' own metal does by
# 10 nm, and does not route them again. The die is grown by 1 um while it routes and set back after.
set die [$::block getDieArea]
set start_die [odb::Rect]
$start_die init [$die xMin] [$die yMin] [$die xMax] [$die yMax]
set routing_die [odb::Rect]
set grow $::dbu
$routing_die init [expr { [$die xMin] - $grow }] [expr { [$die yMin] - $grow }] [expr { [$die xMax] + $grow }] \
  [expr { [$die yMax] + $grow }]
$::block setDieArea $routing_die
set route_args [list -output_drc $::env(REPORTS_DIR)/eco1_route_drc.rpt -droute_end_iter 64 -verbose 1]
if { [env_var_exists_and_non_empty OR_SEED] } {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
$::block setDieArea $start_die
check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log

# FILL
filler_placement -prefix ECO1_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# CHECKS
source $::env(ROUTE_CHECK_TCL)
if { [route_faults $::env(REPORTS_DIR)/eco1_final_drc.rpt] > 0 } {
  error "the ECO's routing is not clean"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
