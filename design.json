{
  "top": "hase_gbx",
  "files": [
    "rtl/hase_pkg.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/ram_64x64.sv",
    "rtl/lib/ram_128x64.sv",
    "rtl/lane/interleaver.sv",
    "rtl/lane/repacker.sv",
    "rtl/lane/encoder.sv",
    "rtl/lane/staging.sv",
    "rtl/lane/eb_write.sv",
    "rtl/lane/pad_sequencer.sv",
    "rtl/lane/eb_read.sv",
    "rtl/lane/lane_bist.sv",
    "rtl/lane/hase_lane.sv",
    "rtl/top/lane_align.sv",
    "rtl/top/deskew.sv",
    "rtl/top/pad_scheduler.sv",
    "rtl/top/lane_control.sv",
    "rtl/top/axi_regs.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/hase_gbx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_host",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "clk_line",
      "period_ns": 0.8462,
      "target_ns": 0.8462
    },
    {
      "port": "clk_axi",
      "period_ns": 1.6924,
      "target_ns": 1.6924
    }
  ],
  "reset": {
    "port": "rst_host_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_line_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hase_gbx_tb",
    "files": [
      "tb/hase_model_pkg.sv",
      "tb/hase_gbx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/codeword_kat.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=bypass",
      "+test=lock",
      "+test=skew",
      "+test=resets",
      "+test=axi",
      "+test=bist +mem_stuck_name=u_ram +mem_stuck_bit=40 +mem_stuck_value=1",
      "+test=bist +mem_stuck_name=u_deskew.g_lane[2].g_slot[1].u_ram +mem_stuck_bit=17 +mem_stuck_value=1",
      "+test=bist +mem_stuck_name=u_lane0.g_eb_bank[3].u_ram +mem_stuck_bit=5 +mem_stuck_value=0 +mem_stuck_row=61",
      "+test=bist +mem_stuck_name=u_lane2.u_interleaver.g_branch[1].u_ram +mem_stuck_bit=63 +mem_stuck_value=0",
      "+test=bist +mem_stuck_name=u_lane3.g_eb_bank[0].u_ram +mem_stuck_bit=0 +mem_stuck_value=1 +mem_stuck_row=63",
      "+test=idle"
    ],
    "timescale": "1ns/1fs"
  },
  "spec": "doc/specification.rst",
  "model": "tb/hase_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "hase_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hase_gbx/settings.tcl",
    "sdc": [
      "constraints/hase_gbx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_host_words_per_frame",
    "claimed": 340
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
