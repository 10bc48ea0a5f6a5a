# A copy of the top's netlist with the clock pin of u_channel2 left open, so that the channel's
# registers lose their clock. scripts/flat_timing.tcl must fail it on channel_pins.
# usage: sta -no_init -no_splash -exit tests/cases/unconnected_channel.tcl
# FLAT_TOP_NETLIST names the netlist to copy, FLAT_CASE the copy.

set source build/ramus_sfc/1_synth.v
if {[info exists ::env(FLAT_TOP_NETLIST)]} {
  set source $::env(FLAT_TOP_NETLIST)
}
set target build/flat/tests/unconnected_channel.v
if {[info exists ::env(FLAT_CASE)]} {
  set target $::env(FLAT_CASE)
}

if {[catch {
  set channel [open $source]
  set text [read $channel]
  close $channel

  set start [string first "sfc_channel u_channel2 (" $text]
  set end [string first ");" $text $start]
  if {$start < 0 || $end < 0} {
    error "no instance u_channel2 of sfc_channel in $source"
  }
  set instance [string range $text $start $end]
  if {![regsub {\.clk\([^()]*\)} $instance {.clk()} opened]} {
    error "u_channel2 has no clk connection in $source"
  }

  file mkdir [file dirname $target]
  set channel [open $target w]
  puts -nonewline $channel [string replace $text $start $end $opened]
  close $channel
} message]} {
  puts "Error: $message"
  exit 1
}
puts "wrote $target from $source, u_channel2/clk open"
