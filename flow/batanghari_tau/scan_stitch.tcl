set chains 16
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set tiles [instances_of tau_tile]
set axi_bands [split_by_location [scan_flops axi_clk] $chains y]
set core_bands [split_by_location [scan_flops clk] $chains y]
set clock_net [port_net clk]

# Chain k runs from scan_in through chain k of tiles 0 to 7, each behind a
# lockup latch, and then back west through the top's own flops, so that it
# ends at the west edge beside scan_out, whose 400 ps budget holds in func too.
set listing {}
for {set k 0} {$k < $chains} {incr k} {
  set names {}
  set net [port_net "scan_in\[$k\]"]

  set region 0
  foreach tile $tiles {
    set scan_in [$tile findITerm "scan_in\[$k\]"]
    lassign [$scan_in getAvgXY] found x y
    set latch_name "scan_lockup_tile${region}_$k"
    set net [add_lockup_latch $latch_name $net $clock_net [list [expr {$x - 2 * $unit}] $y]]
    release_input $scan_in
    $scan_in connect $net
    set scan_out [$tile findITerm "scan_out\[$k\]"]
    set net [$scan_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_tile${region}_out_$k"]
      $scan_out connect $net
    }
    lappend names $latch_name "[$tile getName]/scan_chain_$k"
    incr region
  }

  # core flops of band k from east to west
  lassign [[[lindex $tiles end] findITerm "scan_out\[$k\]"] getAvgXY] found x y
  set net [add_lockup_latch "scan_lockup_east_$k" $net $clock_net [list [expr {$x + 2 * $unit}] $y]]
  lappend names scan_lockup_east_$k
  set core_order [lreverse [serpentine [lindex $core_bands $k] 3.0 x]]
  set net [connect_chain $core_order $net]
  foreach flop $core_order { lappend names [$flop getName] }

  # AXI flops of band k last, also from east to west
  set axi_order [lreverse [serpentine [lindex $axi_bands $k] 3.0 x]]
  if {[llength $axi_order] > 0} {
    set net [add_lockup_latch "scan_lockup_axi_$k" $net $clock_net [inst_center [lindex $axi_order 0]]]
    lappend names scan_lockup_axi_$k
    set net [connect_chain $axi_order $net]
    foreach flop $axi_order { lappend names [$flop getName] }
  }

  set port [$block findBTerm "scan_out\[$k\]"]
  lassign [$port getFirstPinLocation] found x y
  drive_port "scan_out\[$k\]" $net [list [expr {$x + 2 * $unit}] $y]
  lappend listing $names
}
write_scan_chains [stage_path scan_chains.txt] $listing
