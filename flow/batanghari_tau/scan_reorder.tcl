# The chains were stitched by location before the tree existed, and two
# thirds of their hops joined flops on different clock leaves. Such a hop
# sees the derated difference of two branches and took 8,510 hold buffers
# in all, where 5,263 hops inside one leaf took 9. The clk part of each
# chain is therefore stitched again, a whole leaf at a time.
set chains 16
set block [ord::get_db_block]

# flops by the net on their clock pin
set leaves {}
foreach flop [scan_flops clk] {
  dict lappend leaves [[$flop findITerm CLK] getNet] $flop
}

# leaves from south to north fill the chains' bands in turn, so that
# chain k keeps the band that its scan ports and the place stage gave it
set leaf_rows {}
set total 0
dict for {net flops} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  lappend leaf_rows [list [expr {$sum_y / $count}] [expr {$sum_x / $count}] $flops]
  incr total $count
}
set bands [lrepeat $chains {}]
set band 0
set filled 0
foreach row [lsort -real -index 0 $leaf_rows] {
  lset bands $band [concat [lindex $bands $band] [list $row]]
  incr filled [llength [lindex $row 2]]
  if {$band < $chains - 1 && $filled >= ($band + 1) * $total / double($chains)} { incr band }
}

# each band from east to west, leaf by leaf, since the part runs from the
# lockup latch after tile 7 back to scan_out on the west edge
set cross 0
set listing {}
set released {}
for {set k 0} {$k < $chains} {incr k} {
  # the leaf nearest scan_out[k] closes the chain
  set port_name [regsub -all {[^A-Za-z0-9]} "scan_out\[$k\]" _]
  lassign [[$block findBTerm "scan_out\[$k\]"] getFirstPinLocation] found pin_x pin_y
  set rows [lsort -real -decreasing -index 1 [lindex $bands $k]]
  set last 0
  set best ""
  set index 0
  foreach row $rows {
    set distance [expr {abs([lindex $row 1] - $pin_x) + abs([lindex $row 0] - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set last $index
    }
    incr index
  }
  set rows [concat [lreplace $rows $last $last] [list [lindex $rows $last]]]

  set order {}
  foreach row $rows {
    set flops {}
    foreach flop [lindex $row 2] {
      lappend flops [list [lindex [inst_center $flop] 0] $flop]
    }
    foreach item [lsort -integer -decreasing -index 0 $flops] {
      lappend order [lindex $item 1]
    }
    incr cross
  }
  incr cross -1

  set first_net [$block findNet "scan_lockup_east_${k}_q"]
  set out_buffer [$block findInst "scan_out_buffer_$port_name"]
  if {$first_net eq "NULL" || $out_buffer eq "NULL"} {
    error "scan: chain $k has no lockup latch after tile 7 or no scan_out buffer"
  }
  foreach iterm [concat [lmap flop $order {$flop findITerm SI}] [$out_buffer findITerm A]] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      $iterm disconnect
      lappend released $net
    }
  }
  [$out_buffer findITerm A] connect [connect_chain $order $first_net]
  lappend listing [lmap flop $order {$flop getName}]
}
# a buffer that served only the old order goes
set removed 0
foreach net [lsort -unique $released] {
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    remove_dangling_driver $driver
    incr removed
  }
}
puts "scan: $removed buffers of the old order removed"
puts "scan: $total clk flops stitched again in $chains chains over [dict size $leaves] clock leaves, $cross hops between leaves"
write_scan_chains [stage_path 3_clock.scan_chains.txt] $listing
