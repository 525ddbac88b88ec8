{
  "top": "lanciano_ddc",
  "files": [
    "rtl/sync2.sv",
    "rtl/sync4.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/adc_input.sv",
    "rtl/nco.sv",
    "rtl/mixer.sv",
    "rtl/halfband1_channel.sv",
    "rtl/halfband1.sv",
    "rtl/halfband2.sv",
    "rtl/overlap_buffer.sv",
    "rtl/window.sv",
    "rtl/fft_delay.sv",
    "rtl/fft_bf2i.sv",
    "rtl/fft_bf2ii.sv",
    "rtl/fft_twiddle.sv",
    "rtl/fft.sv",
    "rtl/trigger.sv",
    "rtl/history.sv",
    "rtl/capture_delay.sv",
    "rtl/capture.sv",
    "rtl/table_bus_stage.sv",
    "rtl/control.sv",
    "rtl/async_fifo.sv",
    "rtl/packet_port.sv",
    "rtl/segment_port.sv",
    "rtl/link.sv",
    "rtl/lanciano_ddc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.7,
      "target_ns": 8.7
    },
    {
      "port": "clk_acq",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_acq_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lanciano_ddc_tb",
    "files": [
      "tb/lanciano_ddc_tb_pkg.sv",
      "tb/lanciano_ddc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=rearm",
      "+test=warmup",
      "+test=tables",
      "+test=latency",
      "+test=gaps",
      "+test=window_edges",
      "+test=ddc_stop",
      "+test=reset_clk",
      "+test=reset_acq",
      "+test=load_errors",
      "+test=gate_off"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lanciano_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lanciano_ddc_func.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": 41827
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
