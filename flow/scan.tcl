# ============================================================================
# scan.tcl
# Swap of every functional flop for its scan twin
# ============================================================================

read_db build/flow/power_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# The select flops of the PLL mux run on the PLL pins, ahead of the test mux,
# and stay plain flops.
set pll_nets    [list [[$block findBTerm pll_a_clk] getNet] [[$block findBTerm pll_b_clk] getNet]]
set scan_enable [[$block findBTerm scan_enable] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# DFFHQN and SDFH have different pin lists, so each scan flop is created
# beside its flop, takes over its nets, region and name, and the flop is
# removed. SI stays open until the chains are stitched.
set swapped {}
set kept    {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name]} {
      error "[$inst getName] is a $master_name, which has no scan swap"
    }
    continue
  }
  if {[[$inst findITerm CLK] getNet] in $pll_nets} {
    lappend kept [$inst getName]
    continue
  }

  set name      [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] ${name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  lappend swapped $name
}

if {[llength $kept] != 12} {
  error "expected the twelve select flops on the PLL pins, found: $kept"
}

# ----------------------------------------------------------------------------
# Supplies and report
# ----------------------------------------------------------------------------

global_connect

puts "scan: [llength $swapped] flops swapped to SDFH, kept [join $kept {, }]"

write_db build/flow/scan.odb
