{
  "top": "rutile_mpa",
  "files": [
    "build/rotate/src/rtl/sync_2ff.sv",
    "build/rotate/src/rtl/reset_sync.sv",
    "build/rotate/src/rtl/clock_gate.sv",
    "build/rotate/src/rtl/sram_512x32.sv",
    "build/rotate/src/rtl/sram_256x32.sv",
    "build/rotate/src/rtl/lane_capture.sv",
    "build/rotate/src/rtl/lane_fifo.sv",
    "build/rotate/src/rtl/lane_deskew.sv",
    "build/rotate/src/rtl/window_store.sv",
    "build/rotate/src/rtl/twiddle_rom.sv",
    "build/rotate/src/rtl/bin_engine.sv",
    "build/rotate/src/rtl/bin_power.sv",
    "build/rotate/src/rtl/dither_lfsr.sv",
    "build/rotate/src/rtl/null_ctrl.sv",
    "build/rotate/src/rtl/update_log.sv",
    "build/rotate/src/rtl/beam_in.sv",
    "build/rotate/src/rtl/hybrid_net.sv",
    "build/rotate/src/rtl/weight_mult.sv",
    "build/rotate/src/rtl/dac_out.sv",
    "build/rotate/src/rtl/axi_slave.sv",
    "build/rotate/src/rtl/cfg_regs.sv",
    "build/rotate/src/rtl/cfg_bridge.sv",
    "build/rotate/src/rtl/bin_rotate.sv",
    "build/rotate/src/rtl/rutile_mpa.sv"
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
      "build/rotate/src/tb/rutile_tb_pkg.sv",
      "build/rotate/src/tb/amp_bank.sv",
      "build/rotate/src/tb/axi_master.sv",
      "build/rotate/src/tb/rutile_mpa_tb.sv"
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
      "+test=restart +seed=1",
      "+test=lanefail +seed=1",
      "+test=memories +seed=1 +phases=42.97,42.97,42.97,42.97",
      "+test=deskew_margin +seed=1 +skews=0006 +phases=19.23,19.23,19.23,6.81",
      "+test=rotation +seed=1",
      "+test=rotation_access +seed=1",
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
