# ============================================================================
# database.tcl
# Procs shared by the database scripts
# ============================================================================

# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

proc from_environment {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

# Sets the globals block and dbu. A missing file prints the failure text
# given and ends the session with status 1.
proc read_database {path failure} {
  global block dbu
  if {![file exists $path]} {
    puts "$failure no database $path"
    exit 1
  }
  read_db $path
  set block [ord::get_db_block]
  set dbu   [expr {double([$block getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------------
# Units and areas
# ----------------------------------------------------------------------------

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

proc master_area {master} {
  global dbu
  return [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# Left, bottom, right and top in um
proc core_edges {} {
  global block
  set core [$block getCoreArea]
  return [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
}

# ----------------------------------------------------------------------------
# Instances
# ----------------------------------------------------------------------------

proc block_macros {} {
  global block
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc is_fill_cell {master} {
  set name [$master getName]
  return [expr {[string match FILLER* $name] || [string match DECAP* $name]}]
}
