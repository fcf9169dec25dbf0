# Bank row along the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    if {![regexp {bank[^0-9]{0,3}([0-9]+)} [$inst getName] -> index]} {
      utl::error FLW 901 "Bank [$inst getName] has no index in its name."
    }
    lappend banks [list $index [$inst getName] $inst]
  }
}
if {[llength $banks] != 5} {
  utl::error FLW 902 "Expected five fakeram_256x128 banks, found [llength $banks]."
}
set banks [lsort -integer -index 0 $banks]

set master [[lindex $banks 0 2] getMaster]
set bank_width [expr {double([$master getWidth]) / $dbu}]
set bank_height [expr {double([$master getHeight]) / $dbu}]

# Channel widths
# Channels 1 and 2 take the pins of two banks each and channel 3 those of B4 alone, so the
# width left over is split 2:2:1.
set spare [expr {$core_ux - $core_lx - 5 * $bank_width}]
set pair_channel [expr {0.4 * $spare}]

# Pin rows of the banks fall on M4 tracks when the origin is on the 48 nm grid.
set pitch_y 0.048
set site_x 0.054
set bank_y [expr {floor(($core_uy - $bank_height) / $pitch_y) * $pitch_y}]

# A bank behind a channel starts on the site grid, and its back-to-back partner abuts it exactly.
set x $core_lx
set layout {
  MY 1
  R0 0
  MY 1
  R0 0
  MY 0
}
set after_channel 1
foreach bank $banks {orient channel_after} $layout {
  lassign $bank index name inst
  if {$after_channel} {
    set x [expr {round($x / $site_x) * $site_x}]
  }
  puts "Bank $index ($name): $orient at ([format %.3f $x], [format %.3f $bank_y])"
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient
  set x [expr {$x + $bank_width + $channel_after * $pair_channel}]
  set after_channel $channel_after
}
