set chains 16
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set tiles [instances_of tau_tile]
set axi_bands [split_by_location [scan_flops axi_clk] $chains y]
set core_bands [split_by_location [scan_flops clk] $chains y]
set clock_net [port_net clk]
set axi_clock_net [port_net axi_clk]

# chain k: AXI flops of band k, a lockup latch, core flops of band k out and
# back along the strip, then chain k of tiles 0 to 7, each behind a latch
set listing {}
for {set k 0} {$k < $chains} {incr k} {
  set names {}
  set net [port_net "scan_in\[$k\]"]

  set axi_order [serpentine [lindex $axi_bands $k] 3.0 x]
  if {[llength $axi_order] > 0} {
    set net [connect_chain $axi_order $net]
    set net [add_lockup_latch "scan_lockup_axi_$k" $net $axi_clock_net [inst_center [lindex $axi_order end]]]
    foreach flop $axi_order { lappend names [$flop getName] }
    lappend names scan_lockup_axi_$k
  }

  set core_order [loop_order [lindex $core_bands $k]]
  set net [connect_chain $core_order $net]
  foreach flop $core_order { lappend names [$flop getName] }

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

  set port [$block findBTerm "scan_out\[$k\]"]
  lassign [$port getFirstPinLocation] found x y
  drive_port "scan_out\[$k\]" $net [list [expr {$x + 2 * $unit}] $y]
  lappend listing $names
}
write_scan_chains [stage_path scan_chains.txt] $listing
