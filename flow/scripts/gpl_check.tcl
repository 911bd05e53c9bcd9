# Checks at global placement

source $::env(PROJECT_ROOT)/flow/scripts/session.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# Read the constraints of the mode checked (CHECK_SDC, else the functional
# ones), where a query that matches nothing stops the run
open_stage 3_gplace.odb [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : ""}]
estimate_parasitics -placement
set block [ord::get_db_block]

# Constraints: every endpoint, clock and port delay
if {![check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -generated_clocks -loops]} {
  fail "check_setup reports unconstrained or unclocked timing"
}

# Macros: fixed, inside the core, on the site grid with pins on track, apart
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]]
set m4_start [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_start}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width} {
    fail "$name is off the site grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $m4_start) % $m4_pitch} {
      fail "$name has pin [[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Checked [llength $macros] macros"

# Supplies: every supply pin on a net, and each net a connected grid
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open} {
  fail "$open supply pins are unconnected"
}
# Check the grid alone, since globally placed cells are not on their rows yet
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "$net grid: $message"
  }
}

if {$failures} {
  error "$failures checks failed at global placement"
}
puts "All checks at global placement passed"
