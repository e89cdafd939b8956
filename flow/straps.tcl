# ============================================================================
# straps.tcl
# Power strap geometry shared by floorplan and grid
# ============================================================================

# Sizes in um. An offset places the centre of a layer's first strap, counted
# from the lower left corner of the core, and a pitch holds one VDD and one
# VSS strap.

set strap_pitch      5.4

set m5_strap_width   0.12
set m5_strap_offset  0.3
set m5_strap_spacing 0.072

# M6 and M8 both run horizontally, so every M8 strap sits centred on an M6
# strap of the same net, and each VSS strap lies half a pitch above its VDD
# strap on both layers.
set m6_strap_width   0.288
set m6_strap_offset  1.5
set m6_strap_spacing [expr {$strap_pitch / 2 - $m6_strap_width}]

# M7 straps run vertically, so vertical M7 signal wires never cross them.
# Each crossing with an M6 and an M8 strap is a short landing with via
# arrays on both sides.
set m7_strap_width   0.544
set m7_strap_pitch   10.8
set m7_strap_offset  2.7
set m7_strap_spacing [expr {$m7_strap_pitch / 2 - $m7_strap_width}]

set m8_strap_width   1.6
set m8_strap_offset  $m6_strap_offset
set m8_strap_spacing [expr {$strap_pitch / 2 - $m8_strap_width}]

set m9_strap_width   1.6
set m9_strap_pitch   10.8
set m9_strap_offset  2.0
set m9_strap_spacing [expr {$m9_strap_pitch / 2 - $m9_strap_width}]
