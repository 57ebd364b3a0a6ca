# Erft-HDR spare cells

set spare_small_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1}
set spare_group_cells {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_and2_1 sg13g2_or2_1
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_a21oi_1}
set spare_flop_cell sg13g2_sdfrbpq_1
set spare_count 0

# Find a flop by name pattern and hand back its clock and reset nets
proc reference_flop {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_scan_flop $inst] && [string match $pattern [$inst getName]]} {
      return [list [[$inst findITerm CLK] getNet] [[$inst findITerm RESET_B] getNet]]
    }
  }
  error "spares: no flip-flop matches $pattern"
}

proc spare_inst {cell x y} {
  set block [ord::get_db_block]

  # Number on past the spares of earlier stages
  set name [format "spare_%05d_%s" $::spare_count [string map {sg13g2_ ""} $cell]]
  while {[$block findInst $name] ne "NULL"} {
    incr ::spare_count
    set name [format "spare_%05d_%s" $::spare_count [string map {sg13g2_ ""} $cell]]
  }
  incr ::spare_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

# Put a set of cells at a point, inputs tied low, at most eight pins a tie
proc spare_tie {x y} {
  set tie [spare_inst sg13g2_tielo $x $y]
  set net [odb::dbNet_create [ord::get_db_block] "[$tie getName]_lo"]
  [$tie findITerm L_LO] connect $net
  $tie setDoNotTouch 1
  return $net
}

proc spare_set {cells x y {clock ""}} {
  set tie_net [spare_tie $x $y]
  set pins 0
  foreach cell $cells {
    set inst [spare_inst $cell $x $y]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$pins == 8} {
        set tie_net [spare_tie $x $y]
        set pins 0
      }
      $iterm connect $tie_net
      incr pins
    }
    $inst setDoNotTouch 1
  }

  # The flop stays free of dont_touch, or the tree builder stops at it
  if {$clock ne ""} {
    lassign [dict get $::spare_clocks $clock] clock_net reset_net
    set flop [spare_inst $::spare_flop_cell $x $y]
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm RESET_B] connect $reset_net
    [$flop findITerm D] connect [spare_tie $x $y]
    [$flop findITerm SCE] connect [port_net scan_en]
  }
}

# Put a spare flop at a point, on the nearest leaf of a unit's flops that has room
# After the tree is built a new flop must join a leaf, and the Liberty fan-out
# limit of 8 holds there too. It joins the scan chain after the nearest flop
# of the unit that has a successor on its chain.
proc spare_flop_on_leaf {unit x y} {
  set leaf ""
  set nearest 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_scan_flop $inst] || ![string match $unit.* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]]
    if {$loads >= 8} {
      continue
    }
    lassign [cell_centre $inst] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$leaf eq "" || $distance < $nearest} {
      set leaf $net
      set nearest $distance
    }
  }
  if {$leaf eq ""} {
    error "spares: no leaf of $unit has room for a spare flop"
  }
  lassign [reference_flop *u_frame_ctrl*] clock_net reset_net
  set flop [spare_inst $::spare_flop_cell $x $y]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm RESET_B] connect $reset_net
  [$flop findITerm D] connect [spare_tie $x $y]
  [$flop findITerm SCE] connect [port_net scan_en]
  puts "spares: [$flop getName] on [$leaf getName], [format %.0f $nearest] um from its nearest flop"

  # Link it into the chain
  set before ""
  set after ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $flop || ![is_scan_flop $inst] || ![string match $unit.* [$inst getName]]} {
      continue
    }
    set next ""
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop [$iterm getInst]]} {
        set next $iterm
        break
      }
    }
    if {$next eq ""} {
      continue
    }
    lassign [cell_centre $inst] fx fy
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$before eq "" || $distance < $nearest} {
      set before $inst
      set after $next
      set nearest $distance
    }
  }
  if {$before eq ""} {
    error "spares: no chain link among the flops of $unit"
  }
  set scan_net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
  [$flop findITerm Q] connect $scan_net
  $after disconnect
  $after connect $scan_net
  [$flop findITerm SCD] connect [[$before findITerm Q] getNet]
  puts "spares: [$flop getName] on the chain after [$before getName], before [[$after getInst] getName]"
}

# Sum cell area and flop domains on a grid over the placed logic
proc logic_map {pitch} {
  set map {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [cell_centre $inst] x y
    set key [list [expr {int($x / $pitch)}] [expr {int($y / $pitch)}]]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![dict exists $map $key]} {
      dict set map $key {area 0 sx 0 sy 0 n 0 clk 0 hclk 0}
    }
    set entry [dict get $map $key]
    dict set entry area [expr {[dict get $entry area] + $area}]
    dict set entry sx [expr {[dict get $entry sx] + $x}]
    dict set entry sy [expr {[dict get $entry sy] + $y}]
    dict incr entry n
    if {[is_scan_flop $inst]} {
      # A built tree can end a trace on a net with no driver
      if {[catch {clock_source [$inst findITerm CLK]} source]} {
        set source ""
      }
      if {$source in {clk hclk}} {
        dict incr entry $source
      }
    }
    dict set map $key $entry
  }
  return $map
}

# Find the clock gate whose output clocks most of a unit's flops
proc unit_clock_gate {unit} {
  set best ""
  set best_count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
      continue
    }
    set count 0
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[string match $unit.* [[$load getInst] getName]] && [is_scan_flop [$load getInst]]} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $inst
      set best_count $count
    }
  }
  if {$best eq ""} {
    error "spares: no clock gate drives flip-flops of $unit"
  }
  puts "spares: [$best getName] clocks $best_count flip-flops of $unit"
  return $best
}

proc place_spares {} {
  set start_area [cell_area]
  set ::spare_clocks [dict create \
    clk  [reference_flop *u_frame_ctrl*] \
    hclk [reference_flop *u_regs*sync_q*]]

  # Tier 1: a small set in every 100 um square that holds logic
  puts "spares: [fill_small_sets] small sets"

  # Tier 2: full groups on a 200 um grid, each with a flop of the local clock
  set groups 0
  set map [logic_map $::spare_group_pitch]
  dict for {key entry} $map {
    if {[dict get $entry area] < 0.15 * $::spare_group_pitch ** 2} {
      continue
    }
    set n [dict get $entry n]
    set clock [expr {[dict get $entry hclk] > [dict get $entry clk] ? "hclk" : "clk"}]
    spare_set $::spare_group_cells [expr {[dict get $entry sx] / $n}] [expr {[dict get $entry sy] / $n}] $clock
    incr groups
  }

  # Tier 2 also beside the coefficient and second-pass clock gates, and in the register bank
  if {[info exists ::spare_gate_units]} {
    foreach {unit clock} $::spare_gate_units {
      set gate [unit_clock_gate $unit]
      lassign [$gate getLocation] x y
      spare_set $::spare_group_cells [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock
      puts "spares: full group beside [$gate getName], the clock gate of $unit"
      incr groups
    }
  } else {
    foreach {pattern clock} {*u_coef*u_icg* clk *u_second_pass*u_icg* clk} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
          lassign [$inst getLocation] x y
          spare_set $::spare_group_cells [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $clock
          incr groups
        }
      }
    }
  }
  set sx 0
  set sy 0
  set n 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_regs* [$inst getName]]} {
      lassign [$inst getLocation] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr n
    }
  }
  if {$n == 0} {
    error "spares: no cells under u_regs"
  }
  spare_set $::spare_group_cells [ord::dbu_to_microns [expr {$sx / $n}]] [ord::dbu_to_microns [expr {$sy / $n}]] hclk
  incr groups
  puts "spares: $groups full groups"

  # B0's flops beside the logic whose clock leaf they must share
  b0_flops clk  *u_frame_ctrl*row_q* 2
  b0_flops hclk *u_regs*u_event_sync*sync_q* 2

  # Top up with full groups in the densest 100 um squares
  # The share falls as the tree and repair add cells, so it is met with room here.
  if {[info exists ::spare_min_share]} {
    set squares {}
    dict for {key entry} [logic_map $::spare_small_pitch] {
      lappend squares [list [dict get $entry area] $entry]
    }
    set added 0
    foreach square [lsort -real -decreasing -index 0 $squares] {
      set total [cell_area]
      if {100.0 * ($total - $start_area) / $total >= $::spare_min_share} {
        break
      }
      set entry [lindex $square 1]
      set n [dict get $entry n]
      set clock [expr {[dict get $entry hclk] > [dict get $entry clk] ? "hclk" : "clk"}]
      spare_set $::spare_group_cells [expr {[dict get $entry sx] / $n}] [expr {[dict get $entry sy] / $n}] $clock
      incr added
    }
    puts "spares: $added full groups added to reach $::spare_min_share%"
  }

  set total [cell_area]
  set spare [expr {$total - $start_area}]
  puts [format "spares: %d cells, %.0f um2, %.2f%% of standard-cell area" \
    $::spare_count $spare [expr {100.0 * $spare / $total}]]
}

# Put spare flops beside a reference flop, on its clock, reset and chain
proc b0_flops {clock pattern count} {
  set block [ord::get_db_block]
  set reference ""
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [string match $pattern [$inst getName]]} {
      set reference $inst
      break
    }
  }
  if {$reference eq ""} {
    error "spares: no flip-flop matches $pattern"
  }
  lassign [$reference getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_flop_cell] spare_b0_${clock}_$index]
    $flop setLocation $x $y
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
    [$flop findITerm RESET_B] connect [[$reference findITerm RESET_B] getNet]
    [$flop findITerm D] connect [spare_tie [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    [$flop findITerm SCE] connect [port_net scan_en]
  }
  puts "spares: $count $clock flops beside [$reference getName]"
}

# Move B0's flops onto the clock leaf of their reference flop once a tree exists
proc b0_flops_to_leaf {clock pattern} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [string match $pattern [$inst getName]]} {
      set leaf [[$inst findITerm CLK] getNet]
      set left {}
      # Tie cells that repair adds next to a spare flop take its name as a prefix
      foreach flop [$block getInsts] {
        if {[string match spare_b0_${clock}_* [$flop getName]] && [is_scan_flop $flop]} {
          set pin [$flop findITerm CLK]
          if {[$pin getNet] ne $leaf} {
            lappend left [$pin getNet]
          }
          $pin disconnect
          $pin connect $leaf
        }
      }
      puts "spares: $clock flops of B0 on [$leaf getName]"

      # Keep the leaf within the fan-out limit
      # Flops other than synchronizer stages take the places that the spares
      # left on their former leaves.
      set sinks [lmap iterm [$leaf getITerms] {
        expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}
      }]
      set over [expr {[llength $sinks] - 8}]
      foreach iterm $sinks {
        if {$over <= 0 || [llength $left] == 0} {
          break
        }
        set name [[$iterm getInst] getName]
        if {[string match spare_b0_* $name] || [string match *_sync.* $name] || ![is_scan_flop [$iterm getInst]]} {
          continue
        }
        set target [lindex $left 0]
        set left [lrange $left 1 end]
        $iterm disconnect
        $iterm connect $target
        puts "spares: $name moved to [$target getName] to keep [$leaf getName] at 8 sinks"
        incr over -1
      }
      return
    }
  }
  error "spares: no flip-flop matches $pattern"
}

# Centre of a cell in microns; squares are counted by the centres
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a small set to each 100 um square with logic and no whole set yet
proc fill_small_sets {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_\d+_(nand2_1|nor2_1|inv_1|tielo)$} [$inst getName] -> kind]} {
      lassign [cell_centre $inst] x y
      set key [list [expr {int($x / $::spare_small_pitch)}] [expr {int($y / $::spare_small_pitch)}]]
      dict set found $key $kind 1
    }
  }
  set added 0
  dict for {key entry} [logic_map $::spare_small_pitch] {
    if {[dict exists $found $key] && [dict size [dict get $found $key]] == 4} {
      continue
    }
    set n [dict get $entry n]
    spare_set $::spare_small_cells [expr {[dict get $entry sx] / $n}] [expr {[dict get $entry sy] / $n}]
    incr added
  }
  return $added
}

# Fill the squares and legalize until legalizing leaves none without a set
proc cover_squares {stage} {
  for {set round 1} {$round <= 3} {incr round} {
    set added [fill_small_sets]
    puts "spares: $added small sets added in $stage, round $round"
    global_connect
    detailed_placement
    if {$added == 0} {
      return
    }
  }
}

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
  }
  return $area
}
