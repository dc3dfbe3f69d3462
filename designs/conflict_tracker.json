{
  "top": "conflict_tracker",
  "files": [
    "rtl/snoop_filter_pkg.sv",
    "rtl/tracker_entry.sv",
    "rtl/tracker_lists.sv",
    "rtl/tracker_lowest.sv",
    "rtl/tracker_replay.sv",
    "rtl/tracker_snoop.sv",
    "rtl/sram_replay.sv",
    "rtl/conflict_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "snoop_filter_tb",
    "files": [
      "rtl/bank_secded_pkg.sv",
      "rtl/bank_secded_encode.sv",
      "rtl/bank_secded_decode.sv",
      "rtl/bank_plru_table.sv",
      "rtl/bank_plru.sv",
      "rtl/bank_decision.sv",
      "rtl/sram_tag.sv",
      "rtl/tag_bank.sv",
      "rtl/sync_bit.sv",
      "rtl/sync_reset.sv",
      "rtl/clock_gate.sv",
      "rtl/request_queue.sv",
      "rtl/request_ingress.sv",
      "rtl/issue_scheduler.sv",
      "rtl/result_egress.sv",
      "rtl/bisnp_credit.sv",
      "rtl/register_port.sv",
      "rtl/register_block.sv",
      "rtl/clock_enables.sv",
      "rtl/snoop_filter.sv",
      "model/snoop_filter_model.sv",
      "tb/snoop_filter_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_tracker",
    "seconds": 5,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=idle +seed=2",
      "+test=evict +seed=3",
      "+test=conflict +seed=4",
      "+test=ecc +seed=5",
      "+test=stall +seed=6",
      "+test=birsp +seed=7",
      "+test=errors +seed=8",
      "+test=registers +seed=9",
      "+test=core_reset +seed=10",
      "+test=reg_reset +seed=11",
      "+test=reset_min +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/snoop_filter_model.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/conflict_tracker/config.mk",
    "sdc": [
      "constraints/conflict_tracker.sdc"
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