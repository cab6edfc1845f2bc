include = "signoff/oleander_regen.limits.toml"
design = "design.json"
patience = 3

# The flow's folder; a frozen copy of a run is judged with -D layout=FOLDER
[vars]
layout = "build/flow"

[files]
synth = "$layout/synth.v"
odb = "$layout/final.odb"
gds = "$layout/final.gds"

# Power window of the virus run: from symbol 19, once the RS decoder and the
# re-encoder work on every packet after the lock, to the end of the input. The
# bench prints both times.
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# Lost TMCC lock, 16 ms of simulated time, which the bench's 40 s cannot take
[[extra_bench]]
top = "oleander_tb"
files = ["tb/spi_master.sv", "tb/demod_driver.sv", "tb/modulator_monitor.sv", "tb/sdram_model.sv", "tb/oleander_tb.sv"]
plusargs = ["+test=lost_lock"]

# Symbol starts through carrier resets and a BIST run, 25 ms of simulated time
[[extra_bench]]
top = "oleander_tb"
files = ["tb/spi_master.sv", "tb/demod_driver.sv", "tb/modulator_monitor.sv", "tb/sdram_model.sv", "tb/oleander_tb.sv"]
plusargs = ["+test=reset_strobes"]

# Hand-off views: the LEF abstract and the Liberty model of each corner, made by
# make views from the final database and committed
[[rebuilt]]
committed = "views/oleander_regen.lef"
built = "build/views/oleander_regen.lef"

[[rebuilt]]
committed = "views/oleander_regen_*.lib"
built = "build/views/oleander_regen_*.lib"

# Corners: the kit's, with the pads' Liberty beside the cells'
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# SRAM macros from the kit. Their fast view is characterized at -55 C.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# Timing modes
[[mode]]
name = "func"
sdc = ["constraints/clocks.sdc", "constraints/func.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/clocks.sdc", "constraints/bist.sdc", "constraints/ports.sdc", "constraints/crossings.sdc"]

# Output pads drive the board's 5 pF or 8 pF, beyond their Liberty limit of
# 0.7 to 2.6 pF, while their tables reach 10 to 30 pF
[[timing.macro_pin]]
name = ["*car_out_*/pad", "*spi_miso/pad", "*sdr_*/pad"]
reason = "an output pad drives the board load, which lies beyond the pad's Liberty capacitance limit but within its tables"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_regen_core.u_carrier_in.u_fifo.write_gray[*]_reg", "u_regen_core.u_carrier_in.u_fifo.read_gray[*]_reg",
        "u_regen_core.u_carrier_out.u_fifo.write_gray[*]_reg", "u_regen_core.u_carrier_out.u_fifo.read_gray[*]_reg",
        "u_regen_core.u_carrier_in.symbol_mark_reg"]
reason = "Gray pointers of the carrier FIFOs and the input symbol mark, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regen_core.u_carrier_in.u_fifo.storage[*][*]_reg", "u_regen_core.u_carrier_out.u_fifo.storage[*][*]_reg"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regen_core.u_spi_regs.request_toggle", "u_regen_core.u_spi_regs.acknowledge_toggle"]
reason = "SPI request and acknowledge toggles, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regen_core.u_spi_regs.request_read", "u_regen_core.u_spi_regs.request_address",
        "u_regen_core.u_spi_regs.request_data", "u_regen_core.u_spi_regs.read_hold"]
reason = "SPI request and read data, held stable until the toggle that announces them has crossed"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["rst_n"]
reason = "chip reset, asserted asynchronously and released through one synchronizer in each domain"

[[crossing]]
scheme = "reset"
modes = ["func", "bist"]
from = ["u_regen_core.u_clock_reset.carrier_rst_q_reg"]
reason = "carrier soft reset from the CONTROL register, asserted asynchronously and released through the car_clk reset synchronizer"

[[crossing]]
scheme = "other"
modes = ["func", "bist"]
from = ["u_regen_core.u_clock_reset.u_core_reset_sync.second_stage_reg"]
to = ["u_regen_core.u_spi_regs.request_read_reg", "u_regen_core.u_spi_regs.request_toggle_reg",
      "u_regen_core.u_spi_regs.u_acknowledge_sync.data_out_reg", "u_regen_core.u_spi_regs.u_acknowledge_sync.first_stage_reg"]
reason = "the core reset clears both ends of the SPI handshake; its release can meet spi_sclk only in a transfer that runs across the reset, whose request the core ignores"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n"]
reason = "in test_mode the reset synchronizers are bypassed, so that rst_n controls every flip-flop directly"

# Scan is inserted by the flow: chains through the scan flip-flops, the scan
# output muxes and the clock gates' test enables
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flip-flops, chains and lockup latches are added after synthesis"

# Synthesis merges equal SRAM input registers within each wrapper and removes
# those that hold a constant (flow/synth.tcl, a989853): the write-data and mask
# registers of the ten wrappers whose ports are named macro_* keep no partner
[[retimed]]
registers = ["u_regen_core.*.macro_mask", "u_regen_core.*.macro_data"]
reason = "synthesis merges equal SRAM input registers within each wrapper and removes those that hold a constant"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes to another clock branch"

# The kit's main rules, as a release of over 10,000 cells runs them; the
# extra rules add over an hour on this die
[decks]
extra_rules = false
