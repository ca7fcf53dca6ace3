source flow/common.tcl

# the latest stage's database unless CHECK_ODB names one

if {[info exists ::env(CHECK_ODB)]} {
  set database $::env(CHECK_ODB)
} else {
  set database ""
  foreach stage {final route grt cts place} {
    if {[file exists $build/$stage.odb]} {
      set database $build/$stage.odb
      break
    }
  }
}
if {$database eq "" || ![file exists $database]} {
  puts "FAIL  slvt_share     no database to judge: [expr {$database eq "" ? "no stage in $build" : $database}]"
  exit 1
}
# SLVT_LIMIT, a fraction, replaces the specification's limit, so that the check can be seen to fail
if {[info exists ::env(SLVT_LIMIT)]} {
  set slvt_limit $::env(SLVT_LIMIT)
}

read_db $database
set counts [vt_census [ord::get_db_block]]
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
  puts "FAIL  slvt_share     no logic cells in $database"
  exit 1
}
set share [expr {double([dict get $counts SLVT]) / $total}]
set detail [format "%d of %d logic cells in SLVT, %.1f%%, limit %.0f%%, on %s" \
  [dict get $counts SLVT] $total [expr {100 * $share}] [expr {100 * $slvt_limit}] $database]
if {$share > $slvt_limit} {
  puts "FAIL  slvt_share     $detail"
  exit 1
}
puts "pass  slvt_share     $detail"
