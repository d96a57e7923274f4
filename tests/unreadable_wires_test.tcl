# ============================================================================
# unreadable_wires_test.tcl : the ECO's search for misread wire encodings
# ============================================================================
# openroad -no_init -exit tests/unreadable_wires_test.tcl, with IN_DB set to
# a routed database. The database is only read.

source flow/eco_steps.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
set failed 0

# ---------------------------------------------------------------- routed database as read
set found [unreadable_wires]
puts "unreadable_wires_test: [llength $found] unreadable wires in $::env(IN_DB)"

# ---------------------------------------------------------------- a turn into an extended point
set metal2 [[ord::get_db_tech] findLayer Metal2]
proc add_wire {name points} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $::metal2 ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
}
add_wire probe_turn_extended {{508990 218450} {509910 218450} {509910 218790 0}}
add_wire probe_turn_plain    {{508990 218450} {509910 218450} {509910 218790}}
add_wire probe_straight      {{508990 218450} {509910 218450} {510830 218450 0}}

set probes [lsearch -all -inline [unreadable_wires] probe_*]
if {$probes ne "probe_turn_extended"} {
  puts "unreadable_wires_test: FAIL, probes found: $probes (expected probe_turn_extended alone)"
  set failed 1
}
if {[llength [lsearch -all -inline -not [unreadable_wires] probe_*]] != [llength $found]} {
  puts "unreadable_wires_test: FAIL, the probes changed the count of the other wires"
  set failed 1
}
if {$failed} {
  exit 1
}
puts "unreadable_wires_test: PASS"
