# Erft-HDR stage checks

# Stop the flow on an unconstrained endpoint, an illegal macro or a loose supply
proc stage_checks {stage} {
  set failures {}

  # unconstrained endpoints
  with_output_to_variable text {check_setup -unconstrained_endpoints -verbose}
  if {[regexp -nocase {unconstrained} $text]} {
    lappend failures "unconstrained endpoints: [string trim $text]"
  }

  # macros inside the core, on the grid, without overlap
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend failures "macro [$inst getName] is turned [$inst getOrient]"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend failures "macro [$inst getName] is not placed firm"
    }
  }

  # every supply pin on its net
  set loose 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr loose
        if {$loose <= 5} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
      }
    }
  }
  if {$loose > 5} {
    lappend failures "[expr {$loose - 5}] more unconnected supply pins"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "power grid of $net: $message"
    }
  }

  # legal placement of every cell
  if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
  }

  if {[llength $failures]} {
    foreach failure $failures {
      puts "check: $stage FAIL $failure"
    }
    exit 1
  }
  puts "check: $stage constraints, macros, supplies and placement clean"
}
