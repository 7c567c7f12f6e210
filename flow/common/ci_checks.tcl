source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_ODB) $::env(STAGE_SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

proc list_some { items } {
  set shown [lrange $items 0 9]
  if { [llength $items] > 10 } {
    lappend shown "and [expr { [llength $items] - 10 }] more"
  }
  return [join $shown ", "]
}

# UNCONSTRAINED ENDPOINTS
# The SDC that the flow wrote is judged as the layout was built with it.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set findings {}
foreach line [split [sta::redirect_string_end] "\n"] {
  # Library warnings from the first timing update are not findings of the check.
  if { [string trim $line] != "" && ![regexp {^\[(WARNING|INFO)} $line] } {
    lappend findings [string trim $line]
  }
}
if { [llength $findings] > 0 } {
  fail "timing setup: [list_some $findings]"
} else {
  puts "PASS no unconstrained endpoint and no unclocked register"
}

# CONSTRAINT MATCHES
# The level's SDC is read once more, and every object that it names must exist. The stage logs
# are searched too, because the flow read the same file when the floorplan was made.
set unmatched_pattern {(not found|matched no|no objects? match|unmatched)}
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
set unmatched {}
foreach line [split $messages "\n"] {
  if { [regexp -nocase $unmatched_pattern $line] } {
    lappend unmatched [string trim $line]
  }
}
foreach log [lsort [glob -nocomplain $::env(LOG_DIR)/2_*.log $::env(LOG_DIR)/3_*.log]] {
  set handle [open $log r]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\[(WARNING|ERROR) STA-} $line] && [regexp -nocase $unmatched_pattern $line] } {
      lappend unmatched "[file tail $log]: [string trim $line]"
    }
  }
  close $handle
}
if { [llength $unmatched] > 0 } {
  fail "[llength $unmatched] constraint objects not found: [list_some $unmatched]"
} else {
  puts "PASS every object that [file tail $::env(CHECK_SDC)] names exists"
}

# MACROS
# A macro must be fixed inside the core, clear of every other macro and of its halo. FIRM counts as
# fixed, as in the database and in DEF, where the macro placement's FIRM is written as FIXED.
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x [expr { round($halo_x * $dbu) }]
set halo_y [expr { round($halo_y * $dbu) }]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
set before $failures
foreach inst $macros {
  set name [$inst getName]
  if { ![$inst isFixed] } {
    fail "macro $name is [$inst getPlacementStatus], not FIXED"
  }
  if { ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
    || [$box yMax] > [$core yMax] } {
    fail "macro $name ([$box xMin] [$box yMin] [$box xMax] [$box yMax]) leaves the core"
  }
  foreach other $macros {
    if { $other == $inst || ![$other isPlaced] } {
      continue
    }
    set keep_out [$other getBBox]
    if { [$box xMin] < [$keep_out xMax] + $halo_x && [$box xMax] > [$keep_out xMin] - $halo_x \
      && [$box yMin] < [$keep_out yMax] + $halo_y && [$box yMax] > [$keep_out yMin] - $halo_y } {
      fail "macro $name overlaps [$other getName] or its halo"
    }
  }
}
if { $failures == $before } {
  puts "PASS [llength $macros] macros fixed inside the core, clear of each other's halos"
}

# SUPPLIES
# Every power and ground pin must sit on a supply net, and every supply net must reach the grid
# and a supply pin of the block.
set before $failures
set floating {}
set misconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    } elseif { [$net getSigType] != $type } {
      lappend misconnected "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
    }
  }
}
if { [llength $floating] > 0 } {
  fail "[llength $floating] supply pins on no net: [list_some $floating]"
}
if { [llength $misconnected] > 0 } {
  fail "[llength $misconnected] supply pins on a net of another kind: [list_some $misconnected]"
}
set supplies 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if { $type != "POWER" && $type != "GROUND" } {
    continue
  }
  incr supplies
  if { [llength [$net getSWires]] == 0 } {
    fail "supply net [$net getName] has no grid"
  }
  if { [llength [$net getBTerms]] == 0 } {
    fail "supply net [$net getName] has no supply pin"
  }
}
if { $supplies == 0 } {
  fail "no supply nets"
}
if { $failures == $before } {
  puts "PASS every supply pin on a supply net, and $supplies supply nets on the grid"
}

if { $failures > 0 } {
  utl::error FLW 851 "$failures CI checks failed"
}
utl::info FLW 852 "CI checks passed"
