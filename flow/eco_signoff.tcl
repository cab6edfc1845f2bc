# Sign-off round, after the cleaning round: the BIST enable tree, then hold at
# the fast corner alone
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
}

source $::env(FLOW_DIR)/eco_last.tcl
