# ==============================================================================
# scan_stitch.tcl : scan chains by clock and location
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Clock port behind a flop's CLK pin, through buffers, inverters and clock
# gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set iterm $input
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A net left without loads loses its driver, and so on up the cone (the tie
# cell and port buffer that held a scan output low). Flops stay: when the
# chains are stitched again, a scan output leaves the last flop of its
# old chain.
proc remove_dangling {block net} {
  if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(TIE|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_dangling $block $input
  }
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $root [list [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

if {[llength $scan_chains] == 1} {
  set chains_by_clock [list clk $scan_chains]
  set first_port 0
} else {
  set chains_by_clock $scan_chains
  set first_port $scan_first_port
}
foreach root [dict keys $flops] {
  if {![dict exists $chains_by_clock $root]} {
    error "scan_stitch: flops on $root, which has no chains"
  }
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------
# A clock's flops are cut into stripes of equal count, one chain a stripe.
# Along a stripe a chain runs out on one half and back on the other, in
# 10 um bands of alternating direction, so that it starts and ends at the
# stripe's far end (north for vertical stripes, east for horizontal ones),
# where its scan pins are. Stripes go to port pairs in the order of the
# pins. A chain never ends on a synchronizer's first stage: such a flop is
# moved to the head.
proc serpentine {members outward} {
  set entries {}
  foreach member $members {
    lassign $member name across along
    set band [expr {int($along / 10.0)}]
    set key [expr {$band % 2 ? -$across : $across}]
    lappend entries [list $name $band $key]
  }
  set entries [lsort -real -index 2 $entries]
  set entries [lsort -integer -index 1 {*}[expr {$outward ? "-decreasing" : ""}] $entries]
  return [lmap entry $entries {lindex $entry 0}]
}

proc pin_position {block port vertical} {
  set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  return [expr {$vertical ? [$box xMin] : [$box yMin]}]
}

set vertical [expr {$scan_stripes eq "vertical"}]
set port $first_port
foreach {root count} $chains_by_clock {
  set members {}
  foreach member [expr {[dict exists $flops $root] ? [dict get $flops $root] : {}}] {
    lassign $member name x y
    lappend members [expr {$vertical ? [list $name $x $y] : [list $name $y $x]}]
  }
  set members [lsort -real -index 1 $members]
  set total [llength $members]
  if {$total < $count} {
    puts "scan_stitch: warning, $total flops on $root for $count chains, left unstitched"
    incr port $count
    continue
  }
  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set index [expr {$port + $chain}]
    lappend ports [list $index [pin_position $block "scan_out\[$index\]" $vertical]]
  }
  set ports [lsort -integer -index 1 $ports]

  for {set chain 0} {$chain < $count} {incr chain} {
    set low  [expr {$total * $chain / $count}]
    set high [expr {$total * ($chain + 1) / $count - 1}]
    set stripe [lsort -real -index 1 [lrange $members $low $high]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [serpentine [lrange $stripe 0 [expr {$half - 1}]] 1] \
                      [serpentine [lrange $stripe $half end] 0]]
    if {[llength $order] > 1 && [string match *stage1_q* [lindex $order end]]} {
      set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    set chain_port [lindex $ports $chain 0]

    set previous [port_net $block "scan_in\[$chain_port\]"]
    foreach name $order {
      set inst [$block findInst $name]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "${name}_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The scan output leaves its tie-off for the chain's last flop.
    set out_port [$block findBTerm "scan_out\[$chain_port\]"]
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      remove_dangling $block $tie_net
    }
    $out_port connect $previous
    puts "scan_stitch: chain $chain_port on $root, [llength $order] flops"
  }
  incr port $count
}
