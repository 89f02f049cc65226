# ==============================================================================
# checks.tcl : constraints, supplies and legality of a placed stage
# ==============================================================================

source [file join [file dirname [info script]] common.tcl]
set stage_odb $flow_build/$::env(CHECK_STAGE).odb
load_stage $stage_odb

set block [ord::get_db_block]
set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops]} {
  lappend failures "check_setup found unconstrained or unclocked paths"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} { lappend failures "$open_supplies supply pins unconnected" }

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

foreach failure $failures { puts "checks: FAIL $failure" }
if {[llength $failures]} { error "checks: [llength $failures] failures on $stage_odb" }
puts "checks: $stage_odb clean"
