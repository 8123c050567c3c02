{
  "top": "abacot_smt",
  "files": [
    "rtl/abacot_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bits.sv",
    "rtl/gray_decode.sv",
    "rtl/sram_runbuf.sv",
    "rtl/sram_netq.sv",
    "rtl/sram_stage.sv",
    "rtl/regblk_axil.sv",
    "rtl/regblk_queue.sv",
    "rtl/regblk.sv",
    "rtl/dseq.sv",
    "rtl/mreader.sv",
    "rtl/axi_rd_arb.sv",
    "rtl/fp32_mul.sv",
    "rtl/ppgen.sv",
    "rtl/msort_leaf.sv",
    "rtl/msort_window.sv",
    "rtl/msort_array.sv",
    "rtl/msort.sv",
    "rtl/fp32_add.sv",
    "rtl/fp32_min.sv",
    "rtl/salu.sv",
    "rtl/mwriter_inbox.sv",
    "rtl/mwriter.sv",
    "rtl/secded_encode.sv",
    "rtl/secded_syndrome.sv",
    "rtl/secded_correct.sv",
    "rtl/netif_event_count.sv",
    "rtl/netif_fetch.sv",
    "rtl/netif_hdrq.sv",
    "rtl/netif_core.sv",
    "rtl/netif_net.sv",
    "rtl/netif.sv",
    "rtl/abacot_smt.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_cfg",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "clk_net",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_net_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "abacot_tb",
    "files": [
      "tb/cells/ICGx1_ASAP7_75t_L.sv",
      "model/abacot_model.sv",
      "tb/abacot_random_pkg.sv",
      "tb/abacot_model_selftest.sv",
      "tb/abacot_tb_pkg.sv",
      "tb/axi_memory.sv",
      "tb/router_link.sv",
      "tb/protocol_checks.sv",
      "tb/abacot_tb_if.sv",
      "tb/abacot_bench.sv",
      "tb/abacot_tb.sv"
    ],
    "inc": [
      "model",
      "tb"
    ],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload +then=multiply_rate",
      "+test=idle +cfg_phase=1",
      "+test=kinds +then=merge_tables +timeout_us=500",
      "+test=groups +cfg_phase=1 +then=empty_runs,empty_groups,group_ends,one_way +timeout_us=500",
      "+test=fp32 +then=merge_rate +timeout_us=500",
      "+test=remote +cfg_phase=1 +then=tx_rate",
      "+test=reset_core",
      "+test=reset_cfg +cfg_phase=1 +then=reset_cfg_merge",
      "+test=reset_net",
      "+test=errors",
      "+test=random +seed=1",
      "+test=random +seed=2 +cfg_phase=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/abacot_model.sv",
  "macros": [
    {
      "name": "fakeregfile_128x64",
      "model": "model/macros/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "model/macros/fakeregfile_64x64.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "model/macros/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/abacot_smt.cfg",
    "sdc": [
      "constraints/abacot_smt.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sorter_out_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Novel Graph Processor Architecture, Prototype System, and Results",
      "Reconfigurable Operator Array Processing Structure and Synthesis Methods"
    ]
  }
}
