{
  "top": "trenchet_beq",
  "files": [
    "rtl/beq_pkg.sv",
    "rtl/beq_acq_divider.sv",
    "rtl/beq_acquire.sv",
    "rtl/beq_async_fifo.sv",
    "rtl/beq_clock_gate.sv",
    "rtl/beq_clocking.sv",
    "rtl/beq_config_regs.sv",
    "rtl/beq_crc16.sv",
    "rtl/beq_delay_line.sv",
    "rtl/beq_fabric_if.sv",
    "rtl/beq_filter.sv",
    "rtl/beq_filter_branch.sv",
    "rtl/beq_filter_unit.sv",
    "rtl/beq_input_stage.sv",
    "rtl/beq_lms.sv",
    "rtl/beq_output_stage.sv",
    "rtl/beq_packet_parser.sv",
    "rtl/beq_regfile_rls.sv",
    "rtl/beq_reset_sync.sv",
    "rtl/beq_response_framer.sv",
    "rtl/beq_rls.sv",
    "rtl/beq_rls_mac.sv",
    "rtl/beq_rls_scaler.sv",
    "rtl/beq_rotation.sv",
    "rtl/beq_seq_check.sv",
    "rtl/beq_seq_fifo.sv",
    "rtl/beq_sequencer.sv",
    "rtl/beq_sram_delay.sv",
    "rtl/beq_sram_taps.sv",
    "rtl/beq_sram_train.sv",
    "rtl/beq_stokes.sv",
    "rtl/beq_sync.sv",
    "rtl/beq_tap_store.sv",
    "rtl/trenchet_beq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888,
      "target_ns": 0.888
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trenchet_beq_tb",
    "files": [
      "tb/trenchet_beq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +verilator+rand+reset+2 +verilator+seed+4",
      "+test=tracking +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers,window,corner",
      "+test=warm_fail +verilator+rand+reset+2 +verilator+seed+13",
      "+test=descriptors,counters +verilator+rand+reset+2 +verilator+seed+19",
      "+test=reset_core +seed=1",
      "+test=reset_fab +seed=2",
      "+test=reset_both +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_cdc",
      "+test=queue_read",
      "+test=reset_check +seed=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/trenchet_beq.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
