# ============================================================================
# insertion_late_sink.tcl
# Bad case: one core flop clocked late
# ============================================================================
# Expect: latest u_intake.hold_q

# Forty-eight buffers in series ahead of the clock pin of hold_q put that
# flop about a nanosecond behind the rest of the tree, so skew and insertion
# must fail on it whatever the tree.
read_db $::env(CASE_SOURCE_DB)

set db     [ord::get_db]
set block  [ord::get_db_block]
set master [$db findMaster BUFx2_ASAP7_75t_SL]

set flop {}
foreach inst [$block getInsts] {
  if {[string match u_intake.hold_q* [$inst getName]]} {
    set flop $inst
  }
}
if {$flop eq ""} {
  error "no hold_q flop in $::env(CASE_SOURCE_DB)"
}

set clock_pin [$flop findITerm CLK]
set net       [$clock_pin getNet]
$clock_pin disconnect
set location  [$flop getLocation]

for {set index 0} {$index < 48} {incr index} {
  set buffer [odb::dbInst_create $block $master case_late_buffer_$index]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block case_late_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net

write_db $::env(CASE_DB)
