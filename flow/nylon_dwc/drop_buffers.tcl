# Buffers under the north partitions' pins
source $::env(DWC_FLOW)/nylon_dwc/array.tcl

set strip_top $array_y
# The chains were stitched on the database, so the estimate is made again before the resizer's edits.
estimate_parasitics -placement
set drop_buffer_cell BUFx4f_ASAP7_75t_L
proc ::pin_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# A north partition's pins face the row channel, which has no rows, and its links run straight
# down over the south partition on M7 to the strip. The resizer's buffers for them landed in the
# column, up to 110 um from the pin along the channel, and the link then crossed back over the
# south partition: u_part2's tok_ready reached the token bus over 300 um with one buffer. So every
# signal pin of a north partition gets a buffer in the strip right under it, which drives the
# pin's loads (an output) or the pin (an input). The vertical wire between them is left to the
# router (post_cts.tcl can put it on a wide rule, which is off by default).
# The link is kept from the resizer from here on, so that the buffer stays and may only be
# sized (the leg buffers take its other net). Left free until global routing,
# a repair replaced u_part2's tok_valid drop buffer in a third placement, and buffered the link
# into the column at the height of the pin, so that it ran from the strip to the column and back
# under the partition (-161 ps after the tree, against +156 ps in the placement before).
set drop_y [expr {$strip_top - 3.0}]
set drop_buffers 0
foreach part [list [$block findInst u_part2] [$block findInst u_part3]] {
  foreach term [$part getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL RESET} || [$net isDoNotTouch]} continue
    set pin_name [[$term getMTerm] getName]
    if {$pin_name eq "clk_core"} continue
    lassign [::pin_point $term] px py
    set loads {}
    if {[$term isOutputSignal]} {
      foreach other [$net getITerms] {
        if {$other ne $term && [$other isInputSignal]} {
          lappend loads [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
      }
    } else {
      set loads [list [get_pins "[$part getName]/$pin_name"]]
    }
    if {![llength $loads] || [llength [$net getBTerms]]} continue
    insert_buffer -buffer_cell $drop_buffer_cell -net [get_nets [$net getName]] -load_pins $loads \
      -location [list $px $drop_y] -buffer_name drop_buffer_$drop_buffers -net_name drop_net_$drop_buffers
    # The pin's net is now the link, between the pin and its drop buffer.
    set link [$term getNet]
    if {[llength [$link getITerms]] != 2} {
      utl::error FLW 982 "Link of [$part getName]/$pin_name has [llength [$link getITerms]] pins, not 2."
    }
    $link setDoNotTouch 1
    incr drop_buffers
  }
}
puts "Drop buffers: $drop_buffers north partition pins buffered in the strip under them"

