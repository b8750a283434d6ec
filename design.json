{
  "top": "tamarack_sac",
  "files": [
    "rtl/sac_pkg.sv",
    "rtl/sac_clock_gate.sv",
    "rtl/sac_sync.sv",
    "rtl/sac_reset_sync.sv",
    "rtl/sac_sram_tag.sv",
    "rtl/sac_sram_key.sv",
    "rtl/sac_sram_seq.sv",
    "rtl/sac_sram_replay.sv",
    "rtl/sac_secded_enc.sv",
    "rtl/sac_secded_dec.sv",
    "rtl/sac_pin_table.sv",
    "rtl/sac_sequence.sv",
    "rtl/sac_miss_table.sv",
    "rtl/sac_tag_array.sv",
    "rtl/sac_key_array.sv",
    "rtl/sac_lookup_in.sv",
    "rtl/sac_pipeline.sv",
    "rtl/sac_context_out.sv",
    "rtl/sac_release_in.sv",
    "rtl/sac_fill_engine.sv",
    "rtl/sac_cdc.sv",
    "rtl/sac_counters.sv",
    "rtl/sac_ahb_regs.sv",
    "rtl/tamarack_sac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tamarack_sac_tb",
    "files": [
      "tb/tamarack_sac_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=order",
      "+test=random +seed=1",
      "+test=overflow",
      "+test=victim",
      "+test=errors",
      "+test=invalidate",
      "+test=core_reset",
      "+test=reset_min",
      "+test=workload",
      "+test=soak +seed=2",
      "+test=model"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sac_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hit_lookups_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}