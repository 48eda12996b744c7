set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set step $::env(CHECK_STEP)
set out_file $::env(CHECK_OUT)
set_thread_count $::env(HANDOFF_THREADS)

# abstract pins and obstructions as OpenROAD reads them
if {$step eq "lef"} {
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(LEF_FILE)
  set master [[ord::get_db] findMaster demura]
  if {$master eq "NULL"} {
    error "no macro demura in $::env(LEF_FILE)"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set out [open $out_file w]
  puts $out "size [$master getWidth] [$master getHeight]"
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        puts $out "pin [$mterm getName] [string tolower [$mterm getIoType]] [[$box getTechLayer] getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach box [$master getObstructions] {
    puts $out "obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $out
  exit
}

# timing of the routed block at one corner, for the Liberty comparison
source [file dirname [info script]]/handoff_read.tcl
set corner $::env(CORNER)
read_corner_liberty $corner
read_spef $::env(SPEF_FILE)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The model is written without the SDC's port delays, so they are taken off here too. The output
# load of the SDC stays, and the Liberty is read at the same load.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
  unset_output_delay -clock $clock [all_outputs]
}
set clock_ports [get_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni [lmap p $clock_ports { get_full_name $p }]} {
    lappend data_inputs $port
  }
}

set out [open $out_file w]
puts $out "port,clock,check,edge,value_ns,load_pf"

# inputs: setup and hold against each clock, worst over the endpoints of that clock
# OpenSTA reports no check from an unclocked input, so each clock in turn launches the inputs at 0.
# The reset inputs end under set_max_delay, whose path ends are no checks but still have a capture
# clock and a margin, and the model keeps them as setup arcs.
foreach launch [all_clocks] {
  set launch_name [get_name $launch]
  set_input_delay 0 -clock $launch $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach delay {max min} {
        set worst ""
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint] {
          if {[$path_end target_clk] eq "NULL"} continue
          if {[get_name [$path_end target_clk]] ne $launch_name} continue
          set arrival [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          if {$delay eq "max"} {
            set value [expr {$arrival - $latency + $margin}]
          } else {
            set value [expr {$latency - $arrival + $margin}]
          }
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          set check [expr {$delay eq "max" ? "setup" : "hold"}]
          puts $out [format "%s,%s,%s,%s,%.5f," $name $launch_name $check $edge [sta::time_sta_ui $worst]]
        }
      }
    }
  }
  unset_input_delay -clock $launch $data_inputs
}

# outputs: clock to output, late and early, from the arrivals at the port
set fh [open $::env(VIEWS_SDC)]
set sdc_text [read $fh]
close $fh
if {![regexp {set_load\s+([0-9.]+)\s+\[all_outputs\]} $sdc_text -> load]} {
  error "no set_load on all_outputs in $::env(VIEWS_SDC)"
}
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach edge {rise fall} {
    foreach side {max min} {
      set found [dict create]
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) \^ } [$path tag] -> clock]} continue
        set value [$path arrival]
        if {![dict exists $found $clock] \
            || ($side eq "max" && $value > [dict get $found $clock]) \
            || ($side eq "min" && $value < [dict get $found $clock])} {
          dict set found $clock $value
        }
      }
      $paths finish
      dict for {clock value} $found {
        set check [expr {$side eq "max" ? "clock_to_output_late" : "clock_to_output_early"}]
        puts $out [format "%s,%s,%s,%s,%.5f,%.5f" $name $clock $check $edge [sta::time_sta_ui $value] $load]
      }
    }
  }
}
close $out
