# OCV derate of the partition's own paths, added to its timing model's setup and hold arcs
#
# write_timing_model leaves the SDC's set_timing_derate out of the model: a check arc at an input
# holds the copy's data delay and clock insertion as they are without derate. The top derates the
# model's clock-to-output arcs as cell delays, but never its check arcs, so the top's own timing
# reads every path into a copy better than flat timing does, by 5% of the copy's data and clock
# paths (16.8 ps of setup into u_part2 and 8.5 ps of shift hold into u_part1 in the clean run of
# e8ba6ef). This script times each input of the layout as the model does (ideal clock at the
# port, propagated inside, input delay 0) with the SDC's derates and without them, and adds the
# difference of each pin's worst setup and hold slack, per data edge, to that pin's arcs.
#
# openroad -exit scripts/model_derate.tcl, with MODEL_CORNER (SS, FF or TT), MODEL_ODB, MODEL_SDC,
# MODEL_LIB (the model, rewritten in place) and MODEL_SPEF (the parasitics, or "none" for a placed
# layout, whose wires are then estimated) set.
foreach name {MODEL_CORNER MODEL_ODB MODEL_SDC MODEL_LIB MODEL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MODEL DERATE FAIL: $name is not set"
    exit 1
  }
}
proc fail {message} {
  puts "MODEL DERATE FAIL: $message"
  exit 1
}
set corner $::env(MODEL_CORNER)
if {![dict exists {SS slow FF fast TT typical} $corner]} {
  fail "corner $corner is not one of SS, FF and TT"
}

# Libraries of the corner; the banks have a typical view only, which the SDC derates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib
set files [list $::env(MODEL_ODB) $::env(MODEL_SDC) $::env(MODEL_LIB)]
if {$::env(MODEL_SPEF) ne "none"} {
  lappend files $::env(MODEL_SPEF)
}
foreach file [concat $libraries $files] {
  if {![file isfile $file]} {
    fail "$file does not exist"
  }
}
foreach library $libraries {
  read_liberty $library
}
read_db $::env(MODEL_ODB)

# Constraints as the model is written: the SDC without port drivers, ideal clocks at the ports with
# no source latency, propagated inside once the tree is built
set ::env(DWC_PART_TIMING_MODEL) 1
if {$::env(MODEL_SPEF) ne "none"} {
  set ::clock_tree_built 1
}
read_sdc $::env(MODEL_SDC)
if {$::env(MODEL_SPEF) ne "none"} {
  read_spef $::env(MODEL_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Every data input launched at the clock edge, as write_timing_model times it; outputs unbudgeted
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  fail "the SDC has [llength $clocks] clocks, the model one"
}
set clock [get_full_name [lindex $clocks 0]]
set inputs [all_inputs -no_clocks]
set_input_delay 0 -clock $clock $inputs
set_false_path -to [all_outputs]

# Worst slack of each input per data edge, with the SDC's derates and without them
proc slacks {ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach {check side} {setup max hold min} {
      foreach edge {rise fall} {
        dict set found $name $check $edge [get_property $port slack_${side}_$edge]
      }
    }
  }
  return $found
}
set derated [slacks $inputs]
unset_timing_derate
set plain [slacks $inputs]

# Correction in ps of each pin's check arcs: how much worse the pin's slack is with the derates
set corrections {}
set worst {setup {0 ""} hold {0 ""}}
foreach port $inputs {
  set name [get_full_name $port]
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set with [dict get $derated $name $check $edge]
      set without [dict get $plain $name $check $edge]
      if {![string is double -strict $with] || ![string is double -strict $without]
          || abs($with) > 1e29 || abs($without) > 1e29} {
        # an unconstrained edge (no path to a register) has no check arc to correct
        continue
      }
      set delta [expr {$without - $with}]
      if {$delta < -0.5} {
        fail "$name $check $edge: the derates improve the slack by [format %.2f [expr {-$delta}]] ps"
      }
      set delta [expr {max($delta, 0.0)}]
      dict set corrections $name ${check}_rising $edge $delta
      if {$delta > [lindex [dict get $worst $check] 0]} {
        dict set worst $check [list $delta "$name $edge"]
      }
    }
  }
}

# The model, rewritten with each check arc's values moved by its pin's correction
set stream [open $::env(MODEL_LIB)]
set lines [split [read $stream] \n]
close $stream
set pin ""
set type ""
set edge ""
set moved 0
set arcs 0
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set edge ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    if {$type in {setup_rising hold_rising}} {
      incr arcs
    }
  } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
  } elseif {$type in {setup_rising hold_rising} && $edge ne "" && [regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> head numbers tail]} {
    if {![dict exists $corrections $pin $type $edge]} {
      fail "the model has a $type $edge arc at $pin, which no path from that input reaches in this layout"
    }
    set delta [dict get $corrections $pin $type $edge]
    set values {}
    foreach value [split $numbers ,] {
      set value [string trim $value]
      if {![string is double -strict $value]} {
        fail "unreadable value '$value' in the $type arc of $pin"
      }
      lappend values [format %.5f [expr {$value + $delta}]]
    }
    set line "$head[join $values ,]$tail"
    incr moved
    set edge ""
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line]} {
    set edge ""
  }
  lappend out $line
}
if {$arcs == 0 || $moved != 2 * $arcs} {
  fail "moved $moved constraint tables in $arcs setup and hold arcs of $::env(MODEL_LIB); expected two an arc"
}
set stream [open $::env(MODEL_LIB).derated w]
puts -nonewline $stream [join $out \n]
close $stream
file rename -force $::env(MODEL_LIB).derated $::env(MODEL_LIB)

set count [dict size $corrections]
puts [format "MODEL DERATE: %s, %d inputs, %d check arcs moved; worst setup +%.1f ps (%s), worst hold +%.1f ps (%s)" \
  $corner $count $arcs [lindex [dict get $worst setup] 0] [lindex [dict get $worst setup] 1] \
  [lindex [dict get $worst hold] 0] [lindex [dict get $worst hold] 1]]
