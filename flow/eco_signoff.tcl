# Sign-off round, after the cleaning round: the BIST enable tree and the scan
# lockup latches' clock branches, then hold at the fast corner alone
#
# The BIST enable's half-cycle paths from mem_bist into the 14 SRAM wrappers
# are timed in the func mode. On run 23 sign-off read -0.060 ns at the slow
# corner into u_byd's enable register, through seven buffers that the repairs
# had made, a sg13g2_buf_2 with 0.525 ns among them, after the cleaning round
# had sized two of them. Every buffer of that tree below sg13g2_buf_8 is taken
# to it here.
#
# No round after eco_clock_hold times hold at the fast corner alone, and the
# balance rounds after it move register clocks: on run 23 sign-off read
# -0.037 ns of output hold at sdr_cas_n. This round repairs hold at the fast
# corner alone, as eco_close_hold does, with eco_last.tcl's delay cells.
#
# The scan lockup latches open on core_clk's falling edge, which leaves the
# core_clk input pad about 1.1 ns later than the rising edge at the slow
# corner, and their branch from the clock trunk has a sg13g2_buf_4 each 500 um
# (flow/cts_sram.tcl). On run 23 scan_lockup_4, with three of them, had
# 3.545 ns of insertion at the slow corner against the 3.5 ns that the
# requirements allow. Every buffer between a lockup latch and the branch's
# root buffer, and the root buffer, is taken to sg13g2_buf_16 here.
#
# The buffers are resized as the incremental router opens, before the round
# reads its parasitics: a resize after read_spef stops the hold repair with
# EST-0104.
set ::bist_enable_driver u_regen_core.u_mem_bist.bist_enable_reg
rename global_route eco_signoff_global_route
proc global_route {args} {
  eco_signoff_global_route {*}$args
  if {"-start_incremental" ni $args} {
    return
  }
  set driver [$::block findInst $::bist_enable_driver]
  if {$driver eq "NULL"} {
    puts "eco $::stage: FAIL: no instance $::bist_enable_driver"
    exit 1
  }
  set nets [list [[$driver findITerm Q] getNet]]
  set resized 0
  set buffers 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^sg13g2_buf_(\d+)$} $master -> drive]} {
        continue
      }
      incr buffers
      lappend nets [[$inst findITerm X] getNet]
      if {$drive < 8} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_8
        puts "eco $::stage BIST enable tree: [$inst getName] $master to sg13g2_buf_8"
        incr resized
      }
    }
  }
  puts "eco $::stage BIST enable tree: $buffers buffers, $resized resized"
  resize_lockup_branches
}

# The clock branch of each scan lockup latch, from its gate pin up to and with
# the root buffer of the lockup branch, taken to sg13g2_buf_16
proc resize_lockup_branches {} {
  set latches 0
  set resized 0
  set done {}
  foreach inst [$::block getInsts] {
    if {![string match scan_lockup_* [$inst getName]] || ![string match sg13g2_dllrq_* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [$inst findITerm GATE_N]
    if {$gate eq "NULL"} {
      puts "eco $::stage: FAIL: lockup latch [$inst getName] has no GATE_N pin"
      exit 1
    }
    incr latches
    set net [$gate getNet]
    set root_found 0
    for {set hop 0} {$hop < 8 && !$root_found} {incr hop} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set name [$driver getName]
      set master [[$driver getMaster] getName]
      if {![regexp {^sg13g2_buf_\d+$} $master] || ![string match lockup_clock_* $name]} {
        break
      }
      set root_found [string match lockup_clock_root_* $name]
      if {$name ni $done} {
        lappend done $name
        if {$master ne "sg13g2_buf_16"} {
          replace_cell [get_cells $name] sg13g2_buf_16
          puts "eco $::stage lockup branch: $name $master to sg13g2_buf_16"
          incr resized
        }
      }
      set net [[$driver findITerm A] getNet]
    }
    if {!$root_found} {
      puts "eco $::stage: FAIL: the clock of [$inst getName] reaches no lockup_clock_root buffer through lockup_clock buffers"
      exit 1
    }
  }
  if {!$latches} {
    puts "eco $::stage: FAIL: no scan lockup latch found"
    exit 1
  }
  puts "eco $::stage lockup branches: $latches latches, [llength $done] buffers, $resized resized"
}

# The resizer's hold repair and eco_last.tcl's delay cells leave output ports
# alone, so an SDRAM output whose hold at the fast corner is below the margin
# gets delay cells at its pad's c2p pin, one at a time, two at most, while
# the port's setup slack at the fast corner stays above 4.5 ns (about 0.5 ns
# at the slow corner, as in eco_last.tcl).
rename repair_timing eco_signoff_repair_timing
proc port_slack {port delay} {
  set path [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  if {![llength $path]} {
    return 1.0e9
  }
  return [get_property [lindex $path 0] slack]
}
proc repair_timing {args} {
  eco_signoff_repair_timing {*}$args
  if {"-hold" ni $args} {
    return
  }
  set cells 0
  foreach port [get_ports -filter "direction == output" sdr_*] {
    set name [get_full_name $port]
    if {[port_slack $port min] >= 0.04} {
      continue
    }
    set pad ""
    foreach iterm [[[$::block findBTerm $name] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "pad" && [string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      puts "eco $::stage: FAIL: no pad found for $name"
      exit 1
    }
    set c2p [$pad findITerm c2p]
    regsub -all {[^A-Za-z0-9_]} $name _ label
    set count 0
    while {$count < 2 && [port_slack $port min] < 0.04 && [port_slack $port max] > 4.5} {
      insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [iterm_pin $c2p] \
        -location [pin_centre [list $c2p]] -buffer_name eco_${::stage}_${label}_delay \
        -net_name eco_${::stage}_${label}_delay_net
      incr count
      incr cells
    }
    puts [format "eco %s %s: %d delay cells, hold slack %.3f ns, setup slack %.3f ns" $::stage $name $count \
            [port_slack $port min] [port_slack $port max]]
  }
  puts "eco $::stage output ports, delay cells $cells"
}

source $::env(FLOW_DIR)/eco_last.tcl
