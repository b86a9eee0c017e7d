{
  "top": "slp_top",
  "files": [
    "rtl/slp_pkg.sv",
    "rtl/slp_bist_collar.sv",
    "rtl/slp_cfg_port.sv",
    "rtl/slp_clock_gate.sv",
    "rtl/slp_config.sv",
    "rtl/slp_context.sv",
    "rtl/slp_mac_array.sv",
    "rtl/slp_mac_lane.sv",
    "rtl/slp_mapper.sv",
    "rtl/slp_mbist.sv",
    "rtl/slp_out_fifo.sv",
    "rtl/slp_part.sv",
    "rtl/slp_part_control.sv",
    "rtl/slp_phasor_rom.sv",
    "rtl/slp_projection.sv",
    "rtl/slp_ram_chan.sv",
    "rtl/slp_ram_queue.sv",
    "rtl/slp_reset_sync.sv",
    "rtl/slp_scaler.sv",
    "rtl/slp_sequencer.sv",
    "rtl/slp_spine.sv",
    "rtl/slp_sync.sv",
    "rtl/slp_tap.sv",
    "rtl/slp_target.sv",
    "rtl/slp_top.sv",
    "rtl/slp_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "tck",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "slp_tb",
    "files": [
      "tb/slp_ref_pkg.sv",
      "tb/slp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_tap +fault_macro=u_part0.u_queue +fault_kind=stuck +fault_addr=250 +fault_bit=13 +fault_value=1",
      "+test=bank_swap",
      "+test=settings",
      "+test=framing",
      "+test=registers",
      "+test=mbist",
      "+test=golden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/slp_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "slp_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/slp_top_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
