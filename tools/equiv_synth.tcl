# The level is synthesized again by the same script, with its inner stages and the hints that guide
# the proof. The same inputs give the same netlist, and the build compares the two before the proof.
rename synthesize synthesize_plain
proc synthesize { args } {
  synthesize_plain {*}$args -stages $::env(SYNTH_OUT)/stages
}
source [file join [file dirname [info script]] synth.tcl]
write_hints $::env(SYNTH_OUT)/hints
