{
  "top": "bmu_slice",
  "files": [
    "rtl/bmu_pkg.sv",
    "rtl/bmu_sync.sv",
    "rtl/bmu_icg.sv",
    "rtl/bmu_link_in.sv",
    "rtl/bmu_link_out.sv",
    "rtl/bmu_ctl_link_send.sv",
    "rtl/bmu_ctl_link_receive.sv",
    "rtl/bmu_ecc_encode.sv",
    "rtl/bmu_ecc_decode.sv",
    "rtl/bmu_sram_256x34.sv",
    "rtl/bmu_sram_256x64.sv",
    "rtl/bmu_rf_128x64.sv",
    "rtl/bmu_slice_bank.sv",
    "rtl/bmu_slice_bist.sv",
    "rtl/bmu_slice_counter.sv",
    "rtl/bmu_slice_pages.sv",
    "rtl/bmu_slice_registers.sv",
    "rtl/bmu_slice_request.sv",
    "rtl/bmu_slice_ring.sv",
    "rtl/bmu_slice_sweep.sv",
    "rtl/bmu_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bmu_tb",
    "files": [
      "rtl/bmu_clock_mux.sv",
      "rtl/bmu_reset_bypass.sv",
      "rtl/bmu_top_alloc.sv",
      "rtl/bmu_top_alloc_port.sv",
      "rtl/bmu_top_alloc_slice.sv",
      "rtl/bmu_top_apb.sv",
      "rtl/bmu_top_arbiter.sv",
      "rtl/bmu_top_bist.sv",
      "rtl/bmu_top_close.sv",
      "rtl/bmu_top_control.sv",
      "rtl/bmu_top_core_registers.sv",
      "rtl/bmu_top_event_crossing.sv",
      "rtl/bmu_top_pool.sv",
      "rtl/bmu_top_port_buffer.sv",
      "rtl/bmu_top_release.sv",
      "rtl/bmu_top_reset_sync.sv",
      "rtl/bmu_top_select.sv",
      "rtl/bmu_top_tag_fifo.sv",
      "rtl/bmu.sv",
      "tb/bmu_tb_pkg.sv",
      "tb/bmu_ref_model.sv",
      "tb/bmu_tb.sv"
    ],
    "instance": "dut.u_slice0",
    "inc": [],
    "data": [],
    "defines": ["BMU_SRAM_BATCH"],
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
  "model": "tb/bmu_ref_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/bmu_slice.sdc"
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