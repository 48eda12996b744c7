# Judgement of a routed DEF for the trim stage (flow/trim.tcl), in OpenROAD: its extraction (OpenRCX)
# with the kit's rules for each corner and the kit's contact and via resistances, and its timer, as
# sign-off extracts and times the layout. The layout tool's own extraction read the same layout of
# revision A otherwise: 0.563 ns of slew where sign-off read 0.534 ns with the kit's rules, and setup at
# -0.223 ns where sign-off read +0.145 ns.
# In: JUDGE_STEP (extract, report or timing), JUDGE_DEF, JUDGE_DIR, JUDGE_LEFS, and
#   for extract: JUDGE_CORNER (slow, typ or fast);
#   for report (mode func): MACRO_VIEWS, JUDGE_SDC, SDC_SLEW_LIMIT, TRIM_SLEW_TARGET, TRIM_CAP_SHARE,
#   ECO_MACRO_CAP_LIMIT, TRIM_CLOCK_PIN_SLEW, TRIM_CLOCK_PIN_TARGET, TRIM_EARLY_SINKS;
#   for timing: MACRO_VIEWS, JUDGE_SDC, JUDGE_MODE, JUDGE_CORNER (slow for setup, fast for hold).
# Out: extract writes JUDGE_DIR/CORNER.spef; report writes JUDGE_DIR/limits.tcl and timing
#   JUDGE_DIR/MODE_CORNER.tcl, Tcl that sets judged(...) to the pins over each limit or to the count
#   of failing ends and the worst slack, which the trim stage reads.
foreach lef $::env(JUDGE_LEFS) {
  read_lef $lef
}
read_def $::env(JUDGE_DEF)
set corner_lib [dict create slow ss_100C_1v60 typ tt_025C_1v80 fast ff_n40C_1v95]
set corner_rules [dict create slow max typ nom fast min]

if {$::env(JUDGE_STEP) eq "extract"} {
  # The kit's resistance of each contact and via (ohms a cut, from its typical resistor models), which
  # the technology LEF and the extraction rules leave out.
  set handle [open $::env(PDK_ROOT)/sky130A/libs.tech/combined/rescap/res_typical__cap_typical.spice]
  set text [read $handle]
  close $handle
  foreach {layer parameter} {mcon rcl1 via rcvia via2 rcvia2 via3 rcvia3 via4 rcvia4} {
    if {![regexp "\\+\\s*$parameter\\s*=\\s*(\[\\d.\]+)" $text -> ohms]} {
      error "no $parameter in the kit's resistor models"
    }
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set corner $::env(JUDGE_CORNER)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file \
    $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $corner_rules $corner].calibre
  write_spef $::env(JUDGE_DIR)/$corner.spef
  exit 0
}

# Slew and load are read with the three corners in one session; timing with one corner a session
# (JUDGE_CORNER), as sign-off times it, since a port budget counts from the mean clock arrival.
if {$::env(JUDGE_STEP) eq "report"} {
  set corners {slow typ fast}
} else {
  set corners [list $::env(JUDGE_CORNER)]
}
define_corners {*}$corners
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
foreach corner $corners {
  read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__[dict get $corner_lib $corner].lib
  # The SRAMs have a typical view only, which serves every corner.
  foreach lib [lsort [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner $corner $lib
  }
}
# The parasitics come first, so that the port budgets count from the clock arrivals of the routed tree,
# and are read again after the SDC, whose port loads are timed wrongly until then.
foreach corner $corners {
  read_spef -corner $corner $::env(JUDGE_DIR)/$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(JUDGE_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  read_spef -corner $corner $::env(JUDGE_DIR)/$corner.spef
}

if {$::env(JUDGE_STEP) eq "timing"} {
  # failing ends and worst slack: setup at the slow corner, hold at the fast one
  set side [expr {$::env(JUDGE_CORNER) eq "fast" ? "min" : "max"}]
  set handle [open $::env(JUDGE_DIR)/$::env(JUDGE_MODE)_$::env(JUDGE_CORNER).tcl w]
  # the worst slack first: counting the ends before any timing has run crashes the timer
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  puts $handle [list set judged($::env(JUDGE_MODE),$side) [list [sta::endpoint_violation_count $side] $worst]]
  close $handle
  exit 0
}

# pins of a report_check_types call over their limits, as {pin value} pairs
proc violators {command} {
  sta::redirect_string_begin
  eval $command
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name value]} {
      lappend pins [list $name $value]
    }
  }
  return $pins
}

set result [dict create]
set slew_limit $::env(SDC_SLEW_LIMIT)
foreach {key corner limit} [list slew slow $slew_limit slew_typ typ $slew_limit slew_target slow $::env(TRIM_SLEW_TARGET)] {
  set_max_transition $limit [current_design]
  dict set result $key [violators "report_check_types -max_slew -violators -corner $corner -digits 5"]
}
set_max_transition $slew_limit [current_design]

# capacitance: the kit's cells against their own limits, and the SRAM outputs against ECO_MACRO_CAP_LIMIT
# (pF), the macros' limit, or a share of it
set_max_capacitance 1.0 [current_design]
set cells [violators "report_check_types -max_capacitance -violators -corner slow -digits 5"]
foreach {key share} [list capacitance 1.0 capacitance_target $::env(TRIM_CAP_SHARE)] {
  set_max_capacitance [expr {$::env(ECO_MACRO_CAP_LIMIT) * $share}] [current_design]
  set pins $cells
  foreach entry [violators "report_check_types -max_capacitance -violators -corner slow -digits 5"] {
    if {[regexp {/dout\d\[\d+\]$} [lindex $entry 0]] && [lsearch -index 0 -exact $pins [lindex $entry 0]] < 0} {
      lappend pins $entry
    }
  }
  dict set result $key $pins
}
set_max_capacitance 1.0 [current_design]

# register clock pins at the typical corner, from each pin's rising and falling slew (a clock-path limit
# in the SDC is not checked at register clock pins)
set clock_slews {}
foreach pin [all_registers -clock_pins] {
  sta::redirect_string_begin
  report_slews -corner typ -digits 5 $pin
  set text [sta::redirect_string_end]
  set slew 0.0
  foreach {- value} [regexp -all -inline {:(\d+\.\d+)} $text] {
    set slew [expr {max($slew, $value)}]
  }
  lappend clock_slews [list [get_full_name $pin] $slew]
}
foreach {key limit} [list clock_pins $::env(TRIM_CLOCK_PIN_SLEW) clock_pins_target $::env(TRIM_CLOCK_PIN_TARGET)] {
  set over {}
  foreach entry $clock_slews {
    if {[lindex $entry 1] > $limit} {
      lappend over $entry
    }
  }
  dict set result $key $over
}

# clock arrivals at the register clock pins at the slow corner, without derates (as the project's clock
# check reads them): for each clock its period and latest arrival, and for each leaf net its earliest
# arrival, leaving out the registers clocked early by design (TRIM_EARLY_SINKS)
unset_timing_derate
set arrivals [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latest 0.0
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    set early_sink 0
    foreach pattern $::env(TRIM_EARLY_SINKS) {
      if {[string match $pattern $cell]} {
        set early_sink 1
      }
    }
    if {$early_sink} {
      continue
    }
    # With three corners loaded the early arrival is the fast corner's; without derates the slow
    # corner's early and late arrivals agree, and the late one is the slow corner's.
    set late [get_property $pin arrival_max_rise]
    set early $late
    set latest [expr {max($latest, $late)}]
    set leaf [get_full_name [get_nets -of_objects $pin]]
    if {![dict exists $leaves $leaf] || $early < [dict get $leaves $leaf]} {
      dict set leaves $leaf $early
    }
  }
  dict set arrivals $name [list [get_property $clock period] $latest $leaves]
}
dict set result arrivals $arrivals

set handle [open $::env(JUDGE_DIR)/limits.tcl w]
puts $handle [list set judged(limits) $result]
close $handle
