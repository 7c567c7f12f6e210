# SCAN SWAP
# Each DFFHQN or DFFLQN becomes the scan flop of the same drive and threshold (SDFH or SDFL, also
# QN only). SI loops back to the flop's own QN until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set excluded [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]

proc scan_excluded { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt] } {
    continue
  }
  set name [$inst getName]
  if { [scan_excluded $name $excluded] } {
    incr kept
    continue
  }
  set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low; scan_en takes it over.
set freed {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net != "NULL" && [$net getName] != [$scan_enable getName] } {
    $test_enable disconnect
    $test_enable connect $scan_enable
    lappend freed $net
  }
}
set ties 0
foreach net [lsort -unique $freed] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr ties
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 821 "scan swap: $swapped flops swapped, $kept left out, [llength $freed] clock gates on scan_en, $ties tie cells removed"
