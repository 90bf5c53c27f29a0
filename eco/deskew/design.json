{
  "top": "rutile_mpa",
  "files": [
    "build/src/rtl/sync_2ff.sv",
    "build/src/rtl/reset_sync.sv",
    "build/src/rtl/clock_gate.sv",
    "build/src/rtl/sram_512x32.sv",
    "build/src/rtl/sram_256x32.sv",
    "build/src/rtl/lane_capture.sv",
    "build/src/rtl/lane_fifo.sv",
    "build/src/rtl/lane_deskew.sv",
    "build/src/rtl/window_store.sv",
    "build/src/rtl/twiddle_rom.sv",
    "build/src/rtl/bin_engine.sv",
    "build/src/rtl/bin_power.sv",
    "build/src/rtl/dither_lfsr.sv",
    "build/src/rtl/null_ctrl.sv",
    "build/src/rtl/update_log.sv",
    "build/src/rtl/beam_in.sv",
    "build/src/rtl/hybrid_net.sv",
    "build/src/rtl/weight_mult.sv",
    "build/src/rtl/dac_out.sv",
    "build/src/rtl/axi_slave.sv",
    "build/src/rtl/cfg_regs.sv",
    "build/src/rtl/cfg_bridge.sv",
    "build/src/rtl/bin_rotate.sv",
    "build/src/rtl/rutile_mpa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.02,
      "target_ns": 13.02
    },
    {
      "port": "cfg_clk",
      "period_ns": 26.04,
      "target_ns": 26.04
    },
    {
      "port": "rx_clk0",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "rx_clk1",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "rx_clk2",
      "period_ns": 52.08,
      "target_ns": 52.08
    },
    {
      "port": "rx_clk3",
      "period_ns": 52.08,
      "target_ns": 52.08
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rutile_mpa_tb",
    "files": [
      "build/src/tb/rutile_tb_pkg.sv",
      "build/src/tb/amp_bank.sv",
      "build/src/tb/axi_master.sv",
      "build/src/tb/rutile_mpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=acceptance +seed=1",
      "+test=deskew +seed=1 +skews=0006",
      "+test=resets +seed=1",
      "+test=config +seed=1",
      "+test=lanefail +seed=1",
      "+test=held_markers +seed=1",
      "+test=stopped_lane +seed=1",
      "+test=memories +seed=1 +phases=42.97,42.97,42.97,42.97",
      "+test=deskew_margin +seed=1 +skews=0006 +phases=19.23,19.23,19.23,6.81",
      "+test=rotation +seed=1",
      "+test=rotation_acceptance +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rutile_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_dac_vectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
