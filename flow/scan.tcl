# Erft-HDR scan insertion

set scan_pairs {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    switch -glob $cell {
      sg13g2_slgcp_* - sg13g2_lgcp_* { set input CLK }
      sg13g2_buf_* - sg13g2_inv_*    { set input A }
      default                        { return "" }
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# Replace each flip-flop by its scan twin under the same name, enable on scan_en
proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_en [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![dict exists $::scan_pairs $cell]} {
      continue
    }
    set name [$inst getName]
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_pairs $cell]] ${name}_scan_twin]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        [$twin findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    odb::dbInst_destroy $inst
    $twin rename $name
    [$twin findITerm SCE] connect $scan_en
    incr swapped
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
      incr left
    }
  }
  puts "scan: swapped $swapped flip-flops, $left plain ones left"
  if {$left > 0} {
    error "scan: $left flip-flops have no scan twin"
  }
}

# Order a domain's flops along bands of the die, west to east and back
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Let each synchronizer's second stage follow its first stage
proc keep_synchronizers {ordered} {
  set names {}
  foreach inst $ordered {
    dict set names [$inst getName] $inst
  }
  set partners {}
  set followers {}
  foreach inst $ordered {
    set name [$inst getName]
    set partner [string map {meta_q sync_q} $name]
    if {$partner ne $name && [dict exists $names $partner]} {
      dict set partners $name [dict get $names $partner]
      dict set followers $partner 1
    }
  }
  set result {}
  foreach inst $ordered {
    set name [$inst getName]
    if {[dict exists $followers $name]} {
      continue
    }
    lappend result $inst
    if {[dict exists $partners $name]} {
      lappend result [dict get $partners $name]
    }
  }
  return $result
}

proc drop_unused_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      puts "scan: removing unused tie cell [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# Stitch the chains by location, clk chains first, then hclk chains
proc scan_stitch {} {
  set block [ord::get_db_block]
  set domains [dict create clk {} hclk {}]
  set stray {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {[dict exists $domains $source]} {
      dict lappend domains $source $inst
    } else {
      lappend stray [$inst getName]
    }
  }
  if {[llength $stray] > 0} {
    error "scan: [llength $stray] flip-flops trace to neither clk nor hclk, such as [lindex $stray 0]"
  }

  set chain 0
  foreach {domain count} [list clk $::clk_chains hclk $::hclk_chains] {
    set flops [keep_synchronizers [serpentine [dict get $domains $domain] $::chain_band]]
    set total [llength $flops]
    set first 0
    for {set index 1} {$index <= $count} {incr index} {
      set last [expr {round(double($index) * $total / $count) - 1}]
      if {$index < $count && [string first meta_q [[lindex $flops $last] getName]] >= 0} {
        incr last
      }
      set members [lrange $flops $first $last]
      set first [expr {$last + 1}]

      # Thread scan_in through SCD and Q to scan_out
      set net [port_net "scan_in\[$chain\]"]
      foreach inst $members {
        [$inst findITerm SCD] connect $net
        set q [$inst findITerm Q]
        set net [$q getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
          $q connect $net
        }
      }
      set out_net [port_net "scan_out\[$chain\]"]
      set driver [net_driver $out_net]
      if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        $input disconnect
        $input connect $net
      } else {
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        $bterm disconnect
        $bterm connect $net
      }
      set tail [[lindex $members end] getName]
      puts [format "scan: chain %2d on %-4s %5d flops, ends at %s" $chain $domain [llength $members] $tail]
      if {[string first meta_q $tail] >= 0} {
        error "scan: chain $chain ends on a synchronizer's first stage"
      }
      incr chain
    }
  }
  drop_unused_ties
}
