{
  "top": "rutile_mpa",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/lane_deskew.sv",
    "rtl/window_store.sv",
    "rtl/twiddle_rom.sv",
    "rtl/bin_engine.sv",
    "rtl/bin_power.sv",
    "rtl/dither_lfsr.sv",
    "rtl/null_ctrl.sv",
    "rtl/update_log.sv",
    "rtl/beam_in.sv",
    "rtl/hybrid_net.sv",
    "rtl/weight_mult.sv",
    "rtl/dac_out.sv",
    "rtl/axi_slave.sv",
    "rtl/cfg_regs.sv",
    "rtl/cfg_bridge.sv",
    "rtl/rutile_mpa.sv"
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
      "tb/rutile_tb_pkg.sv",
      "tb/amp_bank.sv",
      "tb/axi_master.sv",
      "tb/rutile_mpa_tb.sv"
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
      "+test=acceptance +seed=2",
      "+test=deskew +seed=1 +skews=0006",
      "+test=deskew +seed=2 +skews=0246",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=config +seed=1",
      "+test=restart +seed=1",
      "+test=lanefail +seed=1",
      "+test=memories +seed=1 +phases=42.97,42.97,42.97,42.97",
      "+test=deskew_margin +seed=1 +skews=0006 +phases=19.23,19.23,19.23,6.81"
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
