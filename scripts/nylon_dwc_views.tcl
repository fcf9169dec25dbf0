# Timing model and abstract of nylon_dwc at one corner, or the routed top's own port timing
# openroad -exit scripts/nylon_dwc_views.tcl, with DWC_VIEWS_STEP (model or reference),
# DWC_VIEWS_CORNER (SS, FF or TT), DWC_VIEWS_ODB (the routed top), DWC_VIEWS_SPEF (its
# parasitics at that corner), DWC_VIEWS_PART (the folder with the partition's timing views),
# DWC_VIEWS_SDC and DWC_VIEWS_OUT set. DWC_VIEWS_LEF names the abstract to write, if any.
foreach name {DWC_VIEWS_STEP DWC_VIEWS_CORNER DWC_VIEWS_ODB DWC_VIEWS_SPEF DWC_VIEWS_PART DWC_VIEWS_SDC DWC_VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    utl::error FLW 990 "$name is not set."
  }
}
set step $::env(DWC_VIEWS_STEP)
if {$step ni {model reference}} {
  utl::error FLW 994 "Step $step is neither model nor reference."
}
set corner $::env(DWC_VIEWS_CORNER)
if {![dict exists {SS slow FF fast TT typical} $corner]} {
  utl::error FLW 991 "Corner $corner is not one of SS, FF and TT."
}
set role [dict get {SS slow FF fast TT typical} $corner]

# Libraries of the corner
# The memories have a typical view only, which the SDC derates at every corner.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
    lappend libraries $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date
  }
}
lappend libraries $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_128x64.lib
lappend libraries $::env(DWC_VIEWS_PART)/dwc_part_$role.lib
foreach library $libraries {
  if {![file isfile $library]} {
    utl::error FLW 992 "$library does not exist."
  }
  read_liberty $library
}

# Layout and parasitics
foreach file [list $::env(DWC_VIEWS_ODB) $::env(DWC_VIEWS_SPEF) $::env(DWC_VIEWS_SDC)] {
  if {![file isfile $file]} {
    utl::error FLW 993 "$file does not exist."
  }
}
read_db $::env(DWC_VIEWS_ODB)
read_spef $::env(DWC_VIEWS_SPEF)
file mkdir $::env(DWC_VIEWS_OUT)

# Timing model and abstract
# The Makefile sets SIGNOFF_MODE and NYLON_DWC_TIMING_MODEL, so the SDC gives the mode's
# constraints without the port drivers.
# The SDC sets loads after the parasitics are read, which OpenSTA times wrongly until they are read
# again.
if {$step eq "model"} {
  set ::clock_tree_built 1
  read_sdc $::env(DWC_VIEWS_SDC)
  read_spef $::env(DWC_VIEWS_SPEF)
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name nylon_dwc_$role -cell_name nylon_dwc $::env(DWC_VIEWS_OUT)/nylon_dwc_$role.lib
  if {[info exists ::env(DWC_VIEWS_LEF)] && $::env(DWC_VIEWS_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(DWC_VIEWS_LEF)
  }
  exit
}

# Port budgets as the SDC gives them
# The SDC's clocks, drivers, loads and port delays are recorded as it is read, so that
# scripts/view_check.tcl can apply them to the timing model's ports. Objects are kept by name.
namespace eval views {
  variable calls {}
  variable finders {Port get_ports Pin get_pins Clock get_clocks LibertyCell get_lib_cells LibertyPort get_lib_pins Instance get_cells}

  proc describe {argument} {
    variable finders
    if {![llength $argument]} {
      return [list $argument]
    }
    set kind ""
    set names {}
    foreach word $argument {
      if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> type] || ![dict exists $finders $type] || ($kind ne "" && $type ne $kind)} {
        return [list $argument]
      }
      set kind $type
      lappend names [sta::get_full_name $word]
    }
    return [list "\[[dict get $finders $kind] [list $names]\]"]
  }

  proc record {command args} {
    variable calls
    lappend calls [list $command $args]
    uplevel 1 [list ::views::real_$command {*}$args]
  }
}
foreach command {create_clock set_clock_uncertainty set_driving_cell set_load set_input_delay set_output_delay} {
  rename ::$command ::views::real_$command
  interp alias {} ::$command {} ::views::record $command
}

set ::clock_tree_built 1
read_sdc $::env(DWC_VIEWS_SDC)
read_spef $::env(DWC_VIEWS_SPEF)

# write_timing_model leaves the SDC's derates out of the model, so the layout is timed here without
# them as well. Chip integration applies its own OCV to the model.
unset_timing_derate

# Budgets without reference pins
# The SDC counts port delays from a register's clock pin. The model is timed from ideal clocks
# at its ports, so each delay moves by that pin's clock arrival on the path's own side, as
# OpenSTA takes it (input delays add it, output delays subtract it).
set budgets [open $::env(DWC_VIEWS_OUT)/budgets_$corner.tcl w]
set ports {}
foreach call $::views::calls {
  lassign $call command arguments
  if {$command ni {set_input_delay set_output_delay}} {
    set words {}
    foreach argument $arguments {
      lappend words {*}[::views::describe $argument]
    }
    puts $budgets [join [concat $command $words]]
    continue
  }

  set sides {}
  set flags {}
  set reference ""
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -max - -min { lappend sides [string range $word 1 end] }
      -reference_pin { set reference [lindex $arguments [incr index]] }
      -clock { lappend flags -clock [sta::get_name [get_clocks [lindex $arguments [incr index]]]] }
      default {
        if {[string match -* $word] && ![string is double $word]} {
          lappend flags $word
        } else {
          lappend positional $word
        }
      }
    }
  }
  lassign $positional delay objects
  if {![llength $sides]} {
    set sides {max min}
  }
  foreach side $sides {
    set shift 0.0
    if {$reference ne ""} {
      set shift [get_property $reference arrival_${side}_rise]
    }
    set moved [expr {$command eq "set_input_delay" ? $delay + $shift : $delay - $shift}]
    puts $budgets [join [concat $command $flags -$side [format %.3f $moved] [::views::describe $objects]]]
  }
  foreach port $objects {
    dict set ports [sta::get_full_name $port] [expr {$command eq "set_input_delay" ? "input" : "output"}]
  }
}
close $budgets

# Port slacks of the routed top
# Outputs count only paths that a clock launches, since the raw reset's bound to two outputs
# starts at an unclocked port.
set slacks [open $::env(DWC_VIEWS_OUT)/reference_$corner.tsv w]
dict for {name direction} $ports {
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1]
    } else {
      set paths [find_timing_paths -from [all_clocks] -to [get_ports $name] -path_delay $side -group_path_count 1]
    }
    set slack none
    if {[llength $paths]} {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts $slacks [join [list $name $direction $side $slack] \t]
  }
}
close $slacks

# Wrapper around the model, with the top's ports
set block [ord::get_db_block]
set directions {}
set indices {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set index ""
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$bterm getIoType]]
  dict lappend indices $name $index
}
set wrapper [open $::env(DWC_VIEWS_OUT)/nylon_dwc_wrapper.v w]
puts $wrapper "module nylon_dwc_wrapper ([join [dict keys $directions] {, }]);"
set connections {}
dict for {name direction} $directions {
  set range ""
  set bits [dict get $indices $name]
  if {[lindex $bits 0] ne ""} {
    set bits [lsort -integer $bits]
    set range "\[[lindex $bits end]:[lindex $bits 0]\] "
  }
  puts $wrapper "  $direction $range$name;"
  lappend connections ".$name\($name\)"
}
puts $wrapper "  nylon_dwc u_model ([join $connections {, }]);"
puts $wrapper "endmodule"
close $wrapper
