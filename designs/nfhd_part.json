{
  "top": "nfhd_part",
  "files": [
    "rtl/nfhd_clock_gate.v",
    "rtl/nfhd_bank_ram.v",
    "rtl/nfhd_unpacker.v",
    "rtl/nfhd_hdr_parser.v",
    "rtl/nfhd_decompress.v",
    "rtl/nfhd_exp_align.v",
    "rtl/nfhd_scoreboard.v",
    "rtl/nfhd_corner_turn.v",
    "rtl/nfhd_part.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nfhd_tb",
    "files": [
      "rtl/nfhd_sync.v",
      "rtl/nfhd_reset_sync.v",
      "rtl/nfhd_rx_fifo.v",
      "rtl/nfhd_align_ram.v",
      "rtl/nfhd_align_buffer.v",
      "rtl/nfhd_aligner.v",
      "rtl/nfhd_settings.v",
      "rtl/nfhd_top.v",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=frames",
      "+test=compress",
      "+test=config",
      "+test=reorder",
      "+test=tiles",
      "+test=latency",
      "+test=ports",
      "+test=reset_clk",
      "+test=reset_mac",
      "+test=reset_both",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/nfhd_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/nfhd_part/config.mk",
    "sdc": [
      "constraints/nfhd_part.sdc"
    ]
  },
  "goal": {
    "figure": "period_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
