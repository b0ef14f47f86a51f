{
  "top": "rra",
  "files": [
    "rtl/rra_sync.sv",
    "rtl/rra_reset_sync.sv",
    "rtl/rra_input_stages.sv",
    "rtl/rra_clock_mux_cell.sv",
    "rtl/rra_ram_64x64.sv",
    "rtl/rra_ram_128x64.sv",
    "rtl/rra_clock_mux.sv",
    "rtl/rra_rx.sv",
    "rtl/rra_landing.sv",
    "rtl/rra_cq.sv",
    "rtl/rra_req.sv",
    "rtl/rra_tag_table.sv",
    "rtl/rra_arb.sv",
    "rtl/rra_rs_decoder.sv",
    "rtl/rra_lane.sv",
    "rtl/rra_packer.sv",
    "rtl/rra_rate_switch.sv",
    "rtl/rra_ring_node.sv",
    "rtl/rra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.888889,
      "target_ns": 0.888889
    },
    {
      "port": "mema_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "memb_clk",
      "period_ns": 1.666667,
      "target_ns": 1.666667
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mem_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rra_tb",
    "files": [
      "tb/cells/AO22x2_ASAP7_75t_L.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeregfile_128x64.v",
      "tb/rra_bench_pkg.sv",
      "tb/rra_tb_clocks.sv",
      "tb/rra_tb_resets.sv",
      "tb/rra_tb_link.sv",
      "tb/rra_tb_phy.sv",
      "tb/rra_tb_scheduler.sv",
      "tb/rra_tb_ring.sv",
      "tb/rra_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=errors +seed=3",
      "+test=reference +seed=4",
      "+test=stalls +seed=5",
      "+test=collide +seed=6",
      "+test=core_reset +seed=7",
      "+test=mem_reset +seed=8",
      "+test=ring_reset +seed=9",
      "+test=config +seed=10",
      "+test=rate +seed=11",
      "+test=mixed +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rra_ref.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rra_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_return_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}