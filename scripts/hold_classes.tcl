# Hold-buffer paths of one level at one corner, for scripts/hold_classes.py.
# For each hold buffer of the flow (instances named hold<N>), the worst hold path through its input is
# written to paths.json in the timing report's JSON form, and the clock means to clocks.txt.

# SESSION SETTINGS
set corner $::env(HC_CORNER)
set level $::env(HC_LEVEL)
set design $::env(HC_DESIGN)
set out $::env(HC_OUT)
set lib_dir $::env(HC_LIB_DIR)
file mkdir $out

# LIBERTY
# One corner a session. The register files have a typical view only, which serves every corner.
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach pattern [list AO_${vt}_${corner_tag}_nldm_211120.lib.gz INVBUF_${vt}_${corner_tag}_nldm_220122.lib.gz \
                     OA_${vt}_${corner_tag}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_tag}_nldm_211120.lib.gz \
                     SEQ_${vt}_${corner_tag}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$pattern
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
# The top reads each slice as its timing view of this corner.
if { $design eq "ght_top" } {
  read_liberty $::env(HC_SLICE_VIEW)
}

# NETLIST AND PARASITICS
read_verilog $::env(HC_NETLIST)
link_design $design
read_spef $::env(HC_SPEF)

# CONSTRAINTS
# The level's own constraints with the propagated tree, as the flow repairs against them after the tree.
set ::clock_tree_built 1
read_sdc $::env(HC_SDC)
set_propagated_clock [all_clocks]

# HOLD BUFFERS
set buffers [get_cells -quiet hold*]
set names [open $out/buffers.txt w]
foreach cell $buffers {
  puts $names [get_full_name $cell]
}
close $names
file delete $out/paths.json
foreach cell $buffers {
  report_checks -path_delay min -through [get_pins [get_full_name $cell]/A] -format json >> $out/paths.json
}

# CLOCK MEANS
# The mean arrival of clk at the level's registers, midway between early and late, and at the top the
# arrival of clk at each slice's clock pin (early and late).
set clocks [open $out/clocks.txt w]
puts $clocks "registers [mean_clock_arrival clk]"
if { $design eq "ght_top" } {
  foreach pin [get_pins -quiet u_slice*/clk] {
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      puts $clocks "slice_pin [get_full_name $pin] $early $late"
    }
  }
}
close $clocks
puts "hold_classes session: [llength $buffers] buffers"
