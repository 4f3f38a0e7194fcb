# Scan insertion of the top's own logic, sourced before the floorplan and after global placement

source flow/lib/scan.tcl
set block [ord::get_db_block]

if {[llength [$block getRows]] == 0} {

  # flops left out
  # The TAP runs on tck with trst_n and is tested through its own port, and the reset
  # synchronizer's two flops have an asynchronous reset, for which ASAP7 has no scan flop.
  # In test_mode the core reset comes from rst_n around them.
  set unscanned {}
  foreach cell [all_registers -clock tck -cells] {
    lappend unscanned [[sta::sta_to_db_inst $cell] getName]
  }
  set test_clock_flops [llength $unscanned]
  foreach inst [$block getInsts] {
    if {[string match "u_reset_sync.sync_first*" [$inst getName]] ||
        [string match "u_reset_sync.sync_second*" [$inst getName]]} {
      lappend unscanned [$inst getName]
    }
  }
  utl::info FLW 920 "Leaving $test_clock_flops flops on tck and [expr {[llength $unscanned] - $test_clock_flops}] of the reset synchronizer without scan."
  scan_swap_flops scan_en $unscanned

  # The reset copies drive whole units. Repair may not size scan flops, which are on the
  # dont-use list, so these take the x3 scan flop that repair gave them before.
  set db [ord::get_db]
  set resized 0
  foreach inst [$block getInsts] {
    if {[string match "u_reset_sync.*" [$inst getName]] &&
        [regexp {^SDFHx1_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> flavour]} {
      $inst swapMaster [$db findMaster SDFHx3_$flavour]
      incr resized
    }
  }
  utl::info FLW 922 "Gave $resized reset flops the x3 scan flop."

} else {

  # The spine is narrow and tall, so each chain runs up its band and back down rather
  # than across it. Where the top's flops need chains longer than the limit, we stitch
  # them anyway and warn, because a missing chain would stop every later stage.
  set chains $::env(TOP_SCAN_CHAINS)
  set limit $::env(TOP_SCAN_MAX_LENGTH)
  set flops [llength [scan_flops $block]]
  set length [expr {($flops + $chains - 1) / $chains}]
  if {$length > $limit} {
    utl::warn FLW 921 "$flops scan flops need chains of $length, beyond the limit of $limit."
  }
  scan_stitch $chains [expr {max($length, $limit)}] $::env(TOP_SCAN_SYNC_FIRST_STAGE) \
    BUFx2_ASAP7_75t_R $::env(REPORTS_DIR)/scan_chains.txt $::env(TOP_SCAN_FIRST_PORT) \
    scan_column_order

  # The test enables, which the flow's port buffering and repair skip, get trees of
  # their own, from the places that global placement gave their sinks.
  source flow/xseq_top/enable_tree.tcl
  estimate_parasitics -placement

}
