set chains 16
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set tiles [instances_of tau_tile]
set axi_bands [split_by_location [scan_flops axi_clk] $chains y]
set core_bands [split_by_location [scan_flops clk] $chains y]
set clock_net [port_net clk]

# Chain k starts with the axi_clk flops of its band in the west column, runs
# through chain k of tiles 0 to 7, each behind a lockup latch, and returns
# west through the top's clk flops of its band to scan_out. The input's hold
# padding so lands on a flop's scan input, which func leaves untimed, and the
# way back from tile 7 is a string of short scan hops, not a functional wire.
set listing {}
for {set k 0} {$k < $chains} {incr k} {
  set names {}
  set net [port_net "scan_in\[$k\]"]

  # axi_clk flops of band k
  set axi_order [serpentine [lindex $axi_bands $k] 3.0 x]
  if {[llength $axi_order] == 0} {
    error "scan: band $k has no axi_clk flops to start chain $k"
  }
  set net [connect_chain $axi_order $net]
  foreach flop $axi_order { lappend names [$flop getName] }

  # chain k of tiles 0 to 7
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

  # clk flops of band k from east to west
  lassign [[[lindex $tiles end] findITerm "scan_out\[$k\]"] getAvgXY] found x y
  set net [add_lockup_latch "scan_lockup_east_$k" $net $clock_net [list [expr {$x + 2 * $unit}] $y]]
  lappend names scan_lockup_east_$k
  set core_order [lreverse [serpentine [lindex $core_bands $k] 3.0 x]]
  set net [connect_chain $core_order $net]
  foreach flop $core_order { lappend names [$flop getName] }

  set port [$block findBTerm "scan_out\[$k\]"]
  lassign [$port getFirstPinLocation] found x y
  drive_port "scan_out\[$k\]" $net [list [expr {$x + 2 * $unit}] $y]
  lappend listing $names
}
write_scan_chains [stage_path scan_chains.txt] $listing
