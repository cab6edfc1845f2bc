# Read-back of the hand-off netlist with one corner's SPEF and one mode's SDC
# in a plain OpenSTA session: worst slacks, and the slack at each port
proc fail {message} {
  puts "views-check: FAIL: $message"
  exit 1
}

foreach name {NETLIST SPEF SDC LIBERTY OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(NETLIST) $::env(SPEF) $::env(SDC) $::env(LIBERTY)] {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
}

foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design oleander_regen
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Analysis settings that are not part of an SDC
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Drivers without parasitics, as the timer counts them
sta::redirect_string_begin
report_parasitic_annotation
set annotation [regexp -all -inline {Found \d+ [^.\n]*} [sta::redirect_string_end]]
if {[llength $annotation] != 2} {
  fail "cannot read report_parasitic_annotation"
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# Worst slack of the paths from an input to one clock, or to an output
proc port_slack {port side clock} {
  if {$clock ne ""} {
    set ends [sta::find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay $side -group_path_count 1]
  } else {
    set ends [sta::find_timing_paths -to [get_ports $port] -path_delay $side -group_path_count 1]
  }
  if {![llength $ends]} {
    return -
  }
  ns [[lindex $ends 0] slack]
}

set out [open $::env(OUT) w]
puts $out "worst\tmax\t[ns [sta::worst_slack_cmd max]]"
puts $out "worst\tmin\t[ns [sta::worst_slack_cmd min]]"
foreach line $annotation {
  puts $out "annotation\t$line"
}

# Ports, by the clock of each input's capture, with and without the derates.
# write_timing_model times without derates and without clock uncertainty,
# so its arcs are compared with the second set.
proc port_slacks {out label} {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output bidirect}} {
      continue
    }
    if {$direction ne "output"} {
      foreach clock [all_clocks] {
        if {[llength [sta::find_timing_paths -from $port -to $clock -path_delay max -group_path_count 1]]} {
          set clock [get_full_name $clock]
          puts $out "$label\tinput\t$name\t$clock\t[port_slack $name max $clock]\t[port_slack $name min $clock]"
        }
      }
    }
    if {$direction ne "input"} {
      puts $out "$label\toutput\t$name\t\t[port_slack $name max {}]\t[port_slack $name min {}]"
    }
  }
}

if {[info exists ::env(PORTS)] && $::env(PORTS)} {
  port_slacks $out derated
  unset_timing_derate
  port_slacks $out underated
}
close $out
