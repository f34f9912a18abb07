# 16 chains in horizontal bands, bottom to top, each walked west to east
set chains 16
set bands [split_by_location [scan_flops] $chains y]
set listing {}
for {set k 0} {$k < $chains} {incr k} {
  set order [serpentine [lindex $bands $k] 3.0 x]
  set tail [connect_chain $order [port_net "scan_in\[$k\]"]]
  set last [lindex $order end]
  drive_port "scan_out\[$k\]" $tail [inst_center $last]
  set names {}
  foreach flop $order { lappend names [$flop getName] }
  lappend listing $names
}
write_scan_chains [stage_path scan_chains.txt] $listing
