{
  "top": "bmu",
  "files": [
    "build/count/src/rtl/bmu_pkg.sv",
    "build/count/src/rtl/bmu_sync.sv",
    "build/count/src/rtl/bmu_icg.sv",
    "build/count/src/rtl/bmu_link_in.sv",
    "build/count/src/rtl/bmu_link_out.sv",
    "build/count/src/rtl/bmu_ctl_link_send.sv",
    "build/count/src/rtl/bmu_ctl_link_receive.sv",
    "build/count/src/rtl/bmu_ecc_encode.sv",
    "build/count/src/rtl/bmu_ecc_decode.sv",
    "build/count/src/rtl/bmu_sram_256x34.sv",
    "build/count/src/rtl/bmu_sram_256x64.sv",
    "build/count/src/rtl/bmu_rf_128x64.sv",
    "build/count/src/rtl/bmu_slice_bank.sv",
    "build/count/src/rtl/bmu_slice_bist.sv",
    "build/count/src/rtl/bmu_slice_counter.sv",
    "build/count/src/rtl/bmu_slice_pages.sv",
    "build/count/src/rtl/bmu_slice_registers.sv",
    "build/count/src/rtl/bmu_slice_request.sv",
    "build/count/src/rtl/bmu_slice_ring.sv",
    "build/count/src/rtl/bmu_slice_sweep.sv",
    "build/count/src/rtl/bmu_slice.sv",
    "build/count/src/rtl/bmu_clock_mux.sv",
    "build/count/src/rtl/bmu_reset_bypass.sv",
    "build/count/src/rtl/bmu_top_alloc.sv",
    "build/count/src/rtl/bmu_top_alloc_port.sv",
    "build/count/src/rtl/bmu_top_alloc_slice.sv",
    "build/count/src/rtl/bmu_top_apb.sv",
    "build/count/src/rtl/bmu_top_arbiter.sv",
    "build/count/src/rtl/bmu_top_bist.sv",
    "build/count/src/rtl/bmu_top_close.sv",
    "build/count/src/rtl/bmu_top_control.sv",
    "build/count/src/rtl/bmu_top_core_registers.sv",
    "build/count/src/rtl/bmu_top_event_crossing.sv",
    "build/count/src/rtl/bmu_top_pool.sv",
    "build/count/src/rtl/bmu_top_port_buffer.sv",
    "build/count/src/rtl/bmu_top_release.sv",
    "build/count/src/rtl/bmu_top_reset_sync.sv",
    "build/count/src/rtl/bmu_top_select.sv",
    "build/count/src/rtl/bmu_top_tag_fifo.sv",
    "build/count/src/rtl/bmu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk0",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk1",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk2",
      "period_ns": null,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk3",
      "period_ns": null,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bmu_tb",
    "files": [
      "build/count/src/tb/bmu_tb_pkg.sv",
      "build/count/src/tb/bmu_ref_model.sv",
      "build/count/src/tb/bmu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "defines": [
      "BMU_SRAM_BATCH"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=partial_close",
      "+test=contention",
      "+test=exhaust",
      "+test=ecc",
      "+test=bist",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=cases",
      "+test=irq"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/count/src/tb/bmu_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_128x64",
    "bmu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/count.mk",
    "sdc": [
      "constraints/bmu.sdc"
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
