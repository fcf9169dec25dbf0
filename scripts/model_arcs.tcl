# Derates and transitions of the partition's timing model: its arcs as tables over the input and
# clock transitions that the top drives
#
# write_timing_model times the copy with ideal ports: it leaves the SDC's set_timing_derate out,
# and it takes every input, the clock included, at a transition of 0. Its setup and hold arcs are
# then scalars, and its clock-to-output arcs tables over the load only. The top drives a copy's
# inputs at 20 to 350 ps and its clock at 9 to 67 ps (the routed top of 87a080e at SS), so the
# copy's input buffers and clock entry are slower there than in the model: flat timing read paths
# into a copy up to 39 ps worse than the top's own timing on the models, and paths out of one up to
# 25 ps worse (runs/model_arcs.rst).
#
# This script times each input of the layout as the model does (clock at the port with no source
# latency, propagated inside, input delay 0) with the SDC's derates, at each
# clock transition of CLOCK_SLEWS and each data transition of DATA_SLEWS, and once as
# write_timing_model did (no derates, transitions 0). Each setup and hold arc becomes a table over
# the clock's transition (index_1) and the input's (index_2), holding the written value moved by
# the difference of the pin's worst slack, per data edge. Each clock-to-output arc becomes a table
# over the clock's transition and the load, moved by the difference of the output's arrival. The
# top derates the clock-to-output arcs as cell delays, so their shift leaves the derates out; the
# check arcs carry them, since the top never derates a check.
#
# The top's own models are written the same way, but without the derates, which chip integration
# applies itself: MODEL_DERATE 0 shifts their arcs by the transitions alone.
#
# openroad -exit scripts/model_arcs.tcl, with MODEL_CORNER (SS, FF or TT), MODEL_ODB, MODEL_SDC,
# MODEL_SDC_ENV (the variable that makes the SDC leave out the port drivers), MODEL_LIBRARIES (the
# memories' and blocks' Liberty files of the corner), MODEL_DERATE (1 or 0), MODEL_LIB (the model,
# rewritten in place) and MODEL_SPEF (the parasitics, or "none" for a placed layout, whose wires
# are then estimated) set. A combinational arc is left as written, and counted.
foreach name {MODEL_CORNER MODEL_ODB MODEL_SDC MODEL_SDC_ENV MODEL_LIBRARIES MODEL_DERATE MODEL_LIB MODEL_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "MODEL ARCS FAIL: $name is not set"
    exit 1
  }
}
proc fail {message} {
  puts "MODEL ARCS FAIL: $message"
  exit 1
}
if {$::env(MODEL_DERATE) ni {0 1}} {
  fail "MODEL_DERATE is $::env(MODEL_DERATE), not 0 or 1"
}
set corner $::env(MODEL_CORNER)
if {![dict exists {SS slow FF fast TT typical} $corner]} {
  fail "corner $corner is not one of SS, FF and TT"
}
# Transitions in ps: the data range spans what the routed top drives, and past its end the tables
# extrapolate; the clock range spans the top's tree at its leaves.
set clock_slews {10 40 80}
set data_slews {10 40 80 160 320}

# Libraries of the corner; the memories have a typical view only, which the SDC derates.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
lappend libraries {*}$::env(MODEL_LIBRARIES)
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
set ::env($::env(MODEL_SDC_ENV)) 1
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

# The model's arcs: the clock port of each input's checks and of each output's delays
set stream [open $::env(MODEL_LIB)]
set text [read $stream]
close $stream
set related {}
set pin ""
set type ""
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"\s*;} $line -> clock_port]} {
    set current $clock_port
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    if {$type in {setup_rising hold_rising rising_edge}} {
      set kind [expr {$type eq "rising_edge" ? "output" : "input"}]
      if {[dict exists $related $pin] && [dict get $related $pin] ne [list $kind $current]} {
        fail "$pin has arcs of [dict get $related $pin] and of $kind $current; this script takes one clock a pin"
      }
      dict set related $pin [list $kind $current]
    }
  }
}
if {![dict size $related]} {
  fail "$::env(MODEL_LIB) has no setup, hold or clock-to-output arc"
}

# Every data input launched at its clock's edge, as write_timing_model times it
set clock_ports {}
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port eq ""} {
      fail "clock [get_full_name $clock] has a source that is not a port"
    }
    lappend clock_ports $port
    dict set clock_of [get_full_name $port] $clock
  }
}
set inputs {}
set outputs {}
dict for {name arcs} $related {
  lassign $arcs kind clock_port
  if {![dict exists $clock_of $clock_port]} {
    fail "the model relates $name to $clock_port, which no clock of the SDC has as its source"
  }
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    fail "the model has a pin $name that the layout has no port for"
  }
  if {$kind eq "input"} {
    set_input_delay 0 -clock [dict get $clock_of $clock_port] $port
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
# An output's arrival is read at the pin that drives its net, since OpenSTA gives ports none and a
# false path to the port (scan_out in func mode) leaves it no slack; the clock's transition moves
# both alike.
set block [ord::get_db_block]
set drivers {}
foreach port $outputs {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set found {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "output $name has [llength $found] driving pins in the layout, not one"
  }
  dict set drivers $name [lindex $found 0]
}

# Worst slack of each input per data edge, and the arrival at each output per edge
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e29}]
}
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
proc arrivals {ports} {
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      dict set found $name $edge [get_property [dict get $::drivers $name] arrival_max_$edge]
    }
  }
  return $found
}
proc transitions {clock_slew data_slew} {
  set_input_transition $clock_slew $::clock_ports
  set_input_transition $data_slew $::inputs
}

# With the derates (or without them, for MODEL_DERATE 0), at each clock and data transition
if {!$::env(MODEL_DERATE)} {
  unset_timing_derate
}
set derated {}
foreach clock_slew $clock_slews {
  foreach data_slew $data_slews {
    transitions $clock_slew $data_slew
    dict set derated $clock_slew $data_slew [slacks $inputs]
  }
}
# As written, and the outputs' arrivals at each clock transition without the derates
unset_timing_derate
transitions 0 0
set plain [slacks $inputs]
set launch_plain [arrivals $outputs]
set launch {}
foreach clock_slew $clock_slews {
  transitions $clock_slew 0
  dict set launch $clock_slew [arrivals $outputs]
}

# Shift in ps of each pin's check arcs, as rows over the clock's transition: how much worse the
# pin's slack is than as written
set shifts {}
set worst {setup {-1e30 ""} hold {-1e30 ""}}
set best {setup 1e30 hold 1e30}
foreach port $inputs {
  set name [get_full_name $port]
  foreach check {setup hold} {
    foreach edge {rise fall} {
      set without [dict get $plain $name $check $edge]
      if {![finite $without]} {
        # an unconstrained edge (no path to a register) has no check arc to shift
        continue
      }
      set rows {}
      foreach clock_slew $clock_slews {
        set row {}
        foreach data_slew $data_slews {
          set with [dict get $derated $clock_slew $data_slew $name $check $edge]
          if {![finite $with]} {
            fail "$name $check $edge: constrained as written but not at transitions $clock_slew and $data_slew ps"
          }
          set delta [expr {$without - $with}]
          lappend row $delta
          if {$delta > [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $delta "$name $edge at $clock_slew/$data_slew ps"]
          }
          dict set best $check [expr {min([dict get $best $check], $delta)}]
        }
        lappend rows $row
      }
      dict set shifts $name ${check}_rising $edge $rows
    }
  }
}
# Shift of each output's clock-to-output arcs per clock transition
set delays {}
set worst_delay {-1e30 ""}
foreach port $outputs {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set base [dict get $launch_plain $name $edge]
    if {![finite $base]} {
      continue
    }
    set row {}
    foreach clock_slew $clock_slews {
      set at [dict get $launch $clock_slew $name $edge]
      if {![finite $at]} {
        fail "$name $edge: launched as written but not at a clock transition of $clock_slew ps"
      }
      set delta [expr {$at - $base}]
      lappend row $delta
      if {$delta > [lindex $worst_delay 0]} {
        set worst_delay [list $delta "$name $edge at $clock_slew ps"]
      }
    }
    dict set delays $name $edge $row
  }
}

# The model, rewritten: two templates after the library's first, each check arc a table over the
# clock's and the input's transition, each clock-to-output delay a table over the clock's
# transition and the load
proc numbers {values} {
  return [join [lmap value $values {format %.5f $value}] ", "]
}
proc row_values {rows} {
  return [join [lmap row $rows {string cat \" [numbers $row] \"}] ", "]
}
set stream [open $::env(MODEL_LIB)]
set lines [split [read $stream] \n]
close $stream
set out {}
set pin ""
set type ""
set edge ""
set table ""
set index ""
set checks 0
set moved_checks 0
set moved_delays 0
set check_tables 0
set combinational 0
set templates 0
foreach line $lines {
  if {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    incr templates
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set edge ""
    set table ""
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
    if {$type in {setup_rising hold_rising}} {
      incr checks
    } elseif {$type eq "combinational"} {
      incr combinational
    } elseif {$type ni {rising_edge min_clock_tree_path max_clock_tree_path}} {
      fail "the model has a $type arc at $pin, which this script does not shift"
    }
  } elseif {$type in {setup_rising hold_rising} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge tail]} {
    set line "${indent}${edge}_constraint(check_template)$tail"
    incr check_tables
  } elseif {$type in {setup_rising hold_rising} && $edge ne "" && [regexp {^(\s*values\()"([^"]*)"(\).*)$} $line -> head value tail]} {
    if {![dict exists $shifts $pin $type $edge]} {
      fail "the model has a $type $edge arc at $pin, which no path from that input reaches in this layout"
    }
    set value [string trim $value]
    if {![string is double -strict $value]} {
      fail "unreadable value '$value' in the $type arc of $pin"
    }
    set rows [lmap row [dict get $shifts $pin $type $edge] {lmap delta $row {expr {$value + $delta}}}]
    set line "$head[row_values $rows]$tail"
    incr moved_checks
    set edge ""
  } elseif {$type eq "rising_edge" && [regexp {^(\s*)cell_(rise|fall)\(template_1\)(.*)$} $line -> indent edge tail]} {
    set line "${indent}cell_${edge}(delay_template)$tail"
    set table delay
  } elseif {$table eq "delay" && [regexp {^(\s*)index_1\("([^"]*)"\)(.*)$} $line -> indent index tail]} {
    set line "${indent}index_1(\"[numbers $clock_slews]\");\n${indent}index_2(\"$index\")$tail"
  } elseif {$table eq "delay" && [regexp {^(\s*values\()"([^"]*)"(\).*)$} $line -> head row tail]} {
    if {![dict exists $delays $pin $edge]} {
      fail "the model has a $edge delay arc at $pin, which no register launches in this layout"
    }
    set row [lmap value [split $row ,] {string trim $value}]
    foreach value $row {
      if {![string is double -strict $value]} {
        fail "unreadable value '$value' in the delay arc of $pin"
      }
    }
    set rows [lmap delta [dict get $delays $pin $edge] {lmap value $row {expr {$value + $delta}}}]
    set line "$head[row_values $rows]$tail"
    incr moved_delays
    set table ""
  } elseif {[regexp {^\s*(rise|fall)_transition\(} $line]} {
    set table ""
  }
  lappend out $line
  if {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
    set in_template 1
  } elseif {[info exists in_template] && [regexp {^(\s*)index_1\("([^"]*)"\)} $line -> indent loads]} {
    unset in_template
    set loads $loads
  } elseif {[info exists loads] && ![info exists templates_written] && [regexp {^\s*\}\s*$} $line]} {
    set templates_written 1
    set pad [string range $indent 0 end-2]
    lappend out "${pad}lu_table_template(check_template) \{"
    lappend out "${indent}variable_1 : related_pin_transition;"
    lappend out "${indent}variable_2 : constrained_pin_transition;"
    lappend out "${indent}index_1(\"[numbers $clock_slews]\");"
    lappend out "${indent}index_2(\"[numbers $data_slews]\");"
    lappend out "${pad}\}"
    lappend out "${pad}lu_table_template(delay_template) \{"
    lappend out "${indent}variable_1 : input_net_transition;"
    lappend out "${indent}variable_2 : total_output_net_capacitance;"
    lappend out "${indent}index_1(\"[numbers $clock_slews]\");"
    lappend out "${indent}index_2(\"$loads\");"
    lappend out "${pad}\}"
  }
}
if {$templates != 1 || ![info exists templates_written]} {
  fail "$::env(MODEL_LIB) has no single load template (template_1) to follow"
}
if {$checks == 0 || $check_tables < $checks || $moved_checks != $check_tables} {
  fail "moved $moved_checks of $check_tables scalar constraint tables in $checks setup and hold arcs of $::env(MODEL_LIB)"
}
if {$moved_delays != 2 * [dict size $delays]} {
  fail "moved $moved_delays delay tables for [dict size $delays] launched outputs; expected two an output"
}
set stream [open $::env(MODEL_LIB).arcs w]
puts -nonewline $stream [join $out \n]
close $stream
file rename -force $::env(MODEL_LIB).arcs $::env(MODEL_LIB)

puts [format "MODEL ARCS: %s, %d inputs, %d check arcs and %d outputs shifted at clock transitions %s ps and data transitions %s ps, derates %s, %d combinational arcs as written; setup %+.1f to %+.1f ps (worst %s), hold %+.1f to %+.1f ps (worst %s), clock-to-output up to %+.1f ps (%s)" \
  $corner [dict size $shifts] $checks [dict size $delays] [join $clock_slews /] [join $data_slews /] \
  [expr {$::env(MODEL_DERATE) ? "in" : "left out"}] $combinational \
  [dict get $best setup] [lindex [dict get $worst setup] 0] [lindex [dict get $worst setup] 1] \
  [dict get $best hold] [lindex [dict get $worst hold] 0] [lindex [dict get $worst hold] 1] \
  [lindex $worst_delay 0] [lindex $worst_delay 1]]
