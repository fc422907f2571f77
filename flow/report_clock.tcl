# Clock skew and insertion delay

# Print skew and insertion delay of each clock at each corner against the target
# Arrivals are read without derates, so skew is the spread of the tree itself,
# as the target means it: late SS arrivals for SS, early FF arrivals for FF.
# SRAM clock pins are listed apart, since the tree clocks them early on purpose.
# The checked skew that timing sees, with derates, CRPR and clock gates, follows.
proc report_clock_figures {{file ""}} {
  set clocks [lmap item [all_clocks] {get_name $item}]
  set lines [list [format "%-10s %-6s %-9s %6s %9s %9s %9s %7s %7s  %s" \
    clock corner sinks count min mean max skew target verdict]]
  set over 0
  unset_timing_derate
  foreach clock $clocks {
    set arrivals [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set kind registers
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
        set kind macros
      }
      dict lappend arrivals "$kind SS" [get_property $pin arrival_max_rise]
      dict lappend arrivals "$kind FF" [get_property $pin arrival_min_rise]
    }
    if {![dict exists $arrivals "registers SS"]} {
      error "no registers on $clock"
    }
    foreach corner {SS FF} {
      foreach kind {registers macros} {
        if {![dict exists $arrivals "$kind $corner"]} {
          continue
        }
        set values [dict get $arrivals "$kind $corner"]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set skew [expr {$high - $low}]
        set target ""
        set verdict ""
        if {$kind eq "registers"} {
          set target [format %.1f $::cts(max_skew)]
          set verdict meets
          if {$skew > $::cts(max_skew)} {
            set verdict over
            if {$corner eq "SS"} {
              incr over
            }
          }
        }
        lappend lines [format "%-10s %-6s %-9s %6d %9.1f %9.1f %9.1f %7.1f %7s  %s" \
          $clock $corner $kind [llength $values] $low $mean $high $skew $target $verdict]
      }
    }
  }

  # Put the derates of the constraints back
  source [file join [file dirname $::sdc_file] common.sdc]

  lappend lines "" [format "%-10s %-6s %12s %12s" clock corner setup_skew hold_skew]
  foreach clock $clocks {
    foreach corner {SS FF} {
      set skews {}
      foreach check {setup hold} {
        with_output_to_variable text {report_clock_skew -$check -clocks $clock -corner $corner -digits 1}
        if {[regexp -line "^\\s*(-?\[0-9.\]+) $check skew$" $text -> skew]} {
          lappend skews [format %.1f [expr {abs($skew)}]]
        } elseif {[string match "*No launch/capture paths found*" $text]} {
          lappend skews none
        } else {
          error "report_clock_skew -$check for $clock at $corner: no skew line in\n$text"
        }
      }
      lappend lines [format "%-10s %-6s %12s %12s" $clock $corner {*}$skews]
    }
  }

  set table [join $lines \n]
  puts $table
  if {$file ne ""} {
    set channel [open $file w]
    puts $channel $table
    close $channel
  }
  return $over
}

# Open the checkpoint unless a stage script has the design open
# CLOCK_REPORT_STAGE names the checkpoint in the results folder (4_cts by default).
if {[ord::get_db_block] eq "NULL"} {
  source [file join [file dirname [info script]] config.tcl]
  source [file join [file dirname [info script]] config_route.tcl]
  source [file join [file dirname [info script]] stage.tcl]
  set stage [setting_from_env CLOCK_REPORT_STAGE 4_cts]
  read_stage $results_dir/$stage.odb
  if {[file exists $results_dir/$stage.spef]} {
    read_spef $results_dir/$stage.spef
  } else {
    estimate_parasitics -placement
  }
}

if {![info exists clock_report_file]} {
  set clock_report_file ""
}
set over [report_clock_figures $clock_report_file]
puts "Clocks: $over over the skew target of $cts(max_skew) ps at SS"
