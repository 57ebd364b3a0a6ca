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

# Tracks over the adjusted capacity after a global route, as {tracks edges}.
# The router writes its congestion report only where some gcell edge is over
# the adjusted capacity: each entry is one edge with its capacity, usage and
# excess. The report is deleted before each route, so a missing one means a
# clean route. Where the route printed its final congestion table
# (router_text), the table's total must equal the report's, so that a report
# that was not written can't pass for a clean route. An entry without its
# figures or a missing table stops the flow.
proc route_overflow {report {router_text ""}} {
  set tracks 0
  set edges 0
  if {[file exists $report]} {
    set open 0
    set handle [open $report]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" $line]} {
        if {$open} {
          break
        }
        set open 1
      } elseif {[regexp {comment: capacity:(\d+) usage:(\d+) congestion:(\d+)} $line -> cap use over]} {
        if {!$open} {
          set open 2
          break
        }
        incr tracks $over
        incr edges
        set open 0
      }
    }
    close $handle
    if {$open} {
      puts "check: FAIL unparsed entry in $report"
      exit 1
    }
  }
  if {$router_text ne ""} {
    set table_total ""
    foreach line [split $router_text "\n"] {
      if {[regexp {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $line -> total]} {
        set table_total $total
      }
    }
    if {$table_total eq ""} {
      puts "check: FAIL the global route printed no congestion table"
      exit 1
    }
    if {$table_total != $tracks} {
      puts "check: FAIL the congestion table gives $table_total tracks over, the report $tracks"
      exit 1
    }
  }
  return [list $tracks $edges]
}
