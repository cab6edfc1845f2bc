{
  "top": "oleander_regen",
  "files": [
    "rtl/oleander_pkg.sv",
    "rtl/async_fifo.sv",
    "rtl/bit_deint.sv",
    "rtl/bit_deint_delay.sv",
    "rtl/bit_deint_depuncture.sv",
    "rtl/bit_deint_position.sv",
    "rtl/carrier_in.sv",
    "rtl/carrier_out.sv",
    "rtl/clock_buffer.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_reset.sv",
    "rtl/counter_saturating.sv",
    "rtl/freq_deint.sv",
    "rtl/freq_reint.sv",
    "rtl/interleave_position.sv",
    "rtl/mem_bist.sv",
    "rtl/oleander_regen.sv",
    "rtl/outer_byte_assembly.sv",
    "rtl/outer_codec.sv",
    "rtl/outer_position_engine.sv",
    "rtl/outer_ring_address.sv",
    "rtl/reencoder.sv",
    "rtl/reencoder_lane_delay.sv",
    "rtl/regen_core.sv",
    "rtl/reset_sync.sv",
    "rtl/rs_decoder.sv",
    "rtl/rs_gf_multiply.sv",
    "rtl/rs_syndrome.sv",
    "rtl/scan_out_mux.sv",
    "rtl/sdram_ctrl.sv",
    "rtl/soft_demap.sv",
    "rtl/spi_regs.sv",
    "rtl/sram_sp_512x64.sv",
    "rtl/sram_sp_64x64.sv",
    "rtl/sram_tp_256x32.sv",
    "rtl/sync_2ff.sv",
    "rtl/time_il.sv",
    "rtl/time_il_point.sv",
    "rtl/time_il_receive.sv",
    "rtl/tmcc_regen.sv",
    "rtl/viterbi.sv",
    "rtl/viterbi_acs.sv",
    "rtl/viterbi_source.sv",
    "rtl/viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "car_clk",
      "period_ns": 30.76,
      "target_ns": 30.76
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": null,
  "bench": {
    "top": "oleander_tb",
    "files": [
      "tb/spi_master.sv",
      "tb/demod_driver.sv",
      "tb/modulator_monitor.sv",
      "tb/sdram_model.sv",
      "tb/oleander_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=virus",
      "+test=qpsk_half",
      "+test=mixed",
      "+test=uncorrectable",
      "+test=tmcc_change",
      "+test=guard_quarter",
      "+test=qam16",
      "+test=interleave_mix",
      "+test=reset_carrier",
      "+test=reset_sdram",
      "+test=chip_reset_bist",
      "+test=mode_two_three"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oleander/chip.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/clocks.sdc",
      "constraints/func.sdc",
      "constraints/ports.sdc",
      "constraints/crossings.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decoded_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
