{
  "top": "whitebeam",
  "files": [
    "rtl/wb_adc_capture.sv",
    "rtl/wb_adder_tree.sv",
    "rtl/wb_apodization.sv",
    "rtl/wb_bist.sv",
    "rtl/wb_channel.sv",
    "rtl/wb_clock_buffer.sv",
    "rtl/wb_clock_gate.sv",
    "rtl/wb_clock_inverter.sv",
    "rtl/wb_clock_mux.sv",
    "rtl/wb_command_dispatch.sv",
    "rtl/wb_command_fifo.sv",
    "rtl/wb_command_parser.sv",
    "rtl/wb_core.sv",
    "rtl/wb_echo_memory.sv",
    "rtl/wb_echo_reader.sv",
    "rtl/wb_echo_writer.sv",
    "rtl/wb_line_control.sv",
    "rtl/wb_output_formatter.sv",
    "rtl/wb_pad_input.sv",
    "rtl/wb_pad_output.sv",
    "rtl/wb_pad_supply.sv",
    "rtl/wb_reset_sync.sv",
    "rtl/wb_round.sv",
    "rtl/wb_scan_mux.sv",
    "rtl/wb_scan_tap.sv",
    "rtl/wb_set_pointer_sync.sv",
    "rtl/wb_sync.sv",
    "rtl/wb_table_controller.sv",
    "rtl/wb_table_memory.sv",
    "rtl/whitebeam.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "adc_clk",
      "period_ns": 20.833,
      "target_ns": 20.833
    },
    {
      "port": "cmd_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "whitebeam_tb",
    "files": [
      "tb/whitebeam_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 15,
    "plusargs": [
      "+test=workload",
      "+test=mbist",
      "+test=reset_traffic",
      "+test=reset_traffic +verilator+rand+reset+2",
      "+test=reset_crossing",
      "+test=window",
      "+test=phases",
      "+test=tables",
      "+test=order",
      "+test=port_open",
      "+test=adc_frame"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/chip.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/whitebeam_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_set",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
