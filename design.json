{
  "top": "odusar",
  "files": [
    "rtl/odusar_pkg.sv",
    "rtl/lib/sync_bits.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/reset_stage.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_512x32.sv",
    "rtl/lib/sram_256x32.sv",
    "rtl/clock_control.sv",
    "rtl/line_rx.sv",
    "rtl/assembly_buffer.sv",
    "rtl/gmp_demapper.sv",
    "rtl/packetizer.sv",
    "rtl/jitter_buffer.sv",
    "rtl/depacketizer.sv",
    "rtl/justification.sv",
    "rtl/gmp_mapper.sv",
    "rtl/line_tx.sv",
    "rtl/status.sv",
    "rtl/apb_regs.sv",
    "rtl/odusar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "otn_rx_clk",
      "period_ns": 11.95,
      "target_ns": 11.95
    },
    {
      "port": "otn_tx_clk",
      "period_ns": 11.95,
      "target_ns": 11.95
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "otn_rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "otn_tx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "odusar_tb",
    "files": [
      "model/odusar_model_pkg.sv",
      "tb/odusar_tb_pkg.sv",
      "tb/odu2_source.sv",
      "tb/odu2_monitor.sv",
      "tb/fabric_model.sv",
      "tb/apb_master.sv",
      "tb/odusar_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/depacketizer_centre_end_gap.txt",
      "tests/cases/depacketizer_gap_behind_packet.txt",
      "tests/cases/depacketizer_gap_in_prefill.txt",
      "tests/cases/depacketizer_move_overrun.txt",
      "tests/cases/depacketizer_read_behind_write.txt",
      "tests/cases/depacketizer_restart_in_prefill.txt",
      "tests/cases/depacketizer_splice_in_prefill.txt",
      "tests/cases/depacketizer_variation_from_lowest.txt",
      "tests/cases/depacketizer_wide_variation.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=registers",
      "+test=provisioning",
      "+test=resets",
      "+test=reset_cycles",
      "+test=fabric_errors",
      "+test=line_errors",
      "+test=backpressure",
      "+test=status_reads",
      "+test=delay_variation",
      "+test=model_cases +watchdog_us=6000"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/odusar_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
