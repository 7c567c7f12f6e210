source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design $::env(ECO_ODB) $::env(ECO_SDC)

# LATE CLOCK LEAVES
# An ECO on the routed layout. Sign-off holds every port register within the larger of 5% of the period
# and 30 ps of its clock's mean arrival, at every corner. The flow's own figure of that (port_skew in
# the stage reports) counts fewer port registers than the sign-off does (1,552 against 1,568 at the
# top of release 1.3), and one that it left out sat 56.1 ps after the mean of clk at FF (run 20). So
# every register of every clock, port register or not, that comes more than that limit less
# LATE_CLOCK_GUARD ps after its clock's mean at a corner has the buffer that drives its clock pin swapped
# for the same buffer in SLVT: the cells share their footprint and pins, so no wire changes. The step
# stops if a register stays over the limit, or if a hold check fails after the swaps.
set block [ord::get_db_block]
set corners $::env(CORNERS)

# PARASITICS
# Extracted from the routed layout, and read by each corner on its own.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] port_skew.tcl]

# {pin {clock corner late limit}} of the registers over LIMIT less GUARD after their clock's mean.
proc late_registers { guard } {
  set found [dict create]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set period [get_property $clock period]
    set limit [expr { max(0.05 * $period, 30.0) }]
    dict for {corner pins} [register_latencies $clock_name] {
      set latencies [dict values $pins]
      set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
      dict for {pin latency} $pins {
        set late [expr { $latency - $mean }]
        if { $late > $limit - $guard } {
          dict set found $pin [list $clock_name $corner $late $limit]
        }
      }
    }
  }
  return $found
}

# The instance that drives the clock pin of the register whose clock pin is PIN.
proc clock_driver { pin } {
  set iterm [[ord::get_db_block] findITerm [string map {\\ {}} [get_full_name $pin]]]
  if { $iterm == "NULL" } {
    utl::error FLW 893 "no clock pin [get_full_name $pin] in the layout"
  }
  foreach other [[$iterm getNet] getITerms] {
    if { [$other isOutputSignal] } {
      return [$other getInst]
    }
  }
  return NULL
}

set guard $::env(LATE_CLOCK_GUARD)
set late [late_registers $guard]
set swapped {}
dict for {pin entry} $late {
  lassign $entry clock_name corner lateness limit
  set driver [clock_driver $pin]
  if { $driver == "NULL" || $driver in $swapped } {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if { ![regexp {^(BUF[^_]*_ASAP7_75t_)(R|L)$} $master_name -> stem vt] } {
    continue
  }
  set target [[ord::get_db] findMaster ${stem}SL]
  if { $target == "NULL" } {
    continue
  }
  $driver swapMaster $target
  lappend swapped $driver
  utl::info FLW 890 [format "%s: %s replaced by %s (its register %s %.1f ps after the %s mean at %s, limit %.1f)" \
    [$driver getName] $master_name ${stem}SL [get_full_name $pin] $lateness $clock_name $corner $limit]
}
utl::info FLW 891 "[dict size $late] registers within $guard ps of their limit or over it; [llength $swapped] clock buffers swapped"

# CHECKS
set over 0
dict for {pin entry} [late_registers 0] {
  lassign $entry clock_name corner lateness limit
  utl::warn FLW 894 [format "%s: %.1f ps after the %s mean at %s after the swaps, limit %.1f" [get_full_name $pin] \
    $lateness $clock_name $corner $limit]
  incr over
}
if { $over > 0 } {
  utl::error FLW 895 "$over registers stay over their clock's limit"
}
foreach corner $corners {
  set hold [worst_slack -min -corner $corner]
  utl::info FLW 896 [format "worst hold slack at %s after the swaps: %.1f ps" $corner $hold]
  if { $hold < 0 } {
    utl::error FLW 897 [format "hold fails at %s after the swaps (%.1f ps)" $corner $hold]
  }
}
write_db $::env(ECO_OUT_ODB)
