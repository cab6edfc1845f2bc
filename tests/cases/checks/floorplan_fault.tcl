# One fault planted in the stand-in database: FAULT names it
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_${name}.u_macro [$inst getName]]} {
      return $inst
    }
  }
  error "no macro $name"
}

proc swap {first second} {
  set first_location [$first getLocation]
  set first_orient [$first getOrient]
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  $first setOrient [$second getOrient]
  $first setLocation {*}[$second getLocation]
  $second setOrient $first_orient
  $second setLocation {*}$first_location
}

switch $::env(FAULT) {
  orientation {
    set inst [macro fdi2]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
  }
  column {
    swap [macro fdi0] [macro byi]
  }
  pad_side {
    swap [$block findInst u_pad_car_in_sym] [$block findInst u_pad_car_out_sym]
  }
  keepout {
    set box [[macro fdi1] getBBox]
    set inst [$block findInst u_regen_core.chain0_q1_reg]
    $inst setLocation [expr {[$box xMax] + 2 * $dbu}] [$box yMin]
  }
  chain {
    [[$block findInst u_regen_core.chain2_q1_reg] findITerm SCD] disconnect
  }
  lockup {
    # The second register of chain 1 clocked from the car_clk pad, with no
    # lockup latch in front of it
    set clock [[$block findInst u_regen_core.chain1_q1_reg] findITerm CLK]
    $clock disconnect
    $clock connect [[[$block findInst u_pad_car_clk] findITerm p2c] getNet]
  }
  inset {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] - 20 * $dbu}] [$die yMax]]
  }
  default {
    error "unknown fault $::env(FAULT)"
  }
}
write_db $::env(BAD_DB)
