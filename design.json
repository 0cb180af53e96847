{
  "top": "greenfinch_dpc",
  "files": [
    "rtl/greenfinch_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/rf_128x64.sv",
    "rtl/lib/sram_256x64.sv",
    "rtl/lib/sync_2ff.sv",
    "rtl/engine/fp24_add.sv",
    "rtl/engine/fp24_from_int.sv",
    "rtl/engine/fp24_mul.sv",
    "rtl/engine/fp24_recip.sv",
    "rtl/engine/fp24_to_coef.sv",
    "rtl/engine/rls_engine.sv",
    "rtl/engine/rls_sequencer.sv",
    "rtl/engine/rls_term.sv",
    "rtl/corrector/corrector.sv",
    "rtl/corrector/corrector_capture.sv",
    "rtl/corrector/corrector_coef_banks.sv",
    "rtl/corrector/corrector_coef_products.sv",
    "rtl/corrector/corrector_history.sv",
    "rtl/corrector/corrector_inputs.sv",
    "rtl/corrector/corrector_multiplier.sv",
    "rtl/corrector/corrector_regs.sv",
    "rtl/corrector/corrector_round_sat.sv",
    "rtl/corrector/corrector_sum_tree.sv",
    "rtl/corrector/corrector_terms.sv",
    "rtl/spine/ahb_crossing.sv",
    "rtl/spine/ahb_slave.sv",
    "rtl/spine/loopback_align.sv",
    "rtl/spine/north_port.sv",
    "rtl/spine/register_hub.sv",
    "rtl/spine/row_station.sv",
    "rtl/spine/slot_control.sv",
    "rtl/spine/south_port.sv",
    "rtl/greenfinch_dpc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "greenfinch_tb",
    "files": [
      "tb/greenfinch_bench_pkg.sv",
      "tb/greenfinch_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=extremes +seed=3",
      "+test=capture +seed=5",
      "+test=registers +seed=2",
      "+test=handshake +seed=7",
      "+test=align +part=0",
      "+test=align +part=1",
      "+test=stale",
      "+test=long_trip",
      "+test=quiet",
      "+test=engine",
      "+test=directed +seed=4"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/system.py",
  "macros": [
    "corrector",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/greenfinch_dpc/config.mk",
    "sdc": [
      "constraints/greenfinch_dpc.func.sdc",
      "constraints/greenfinch_dpc.shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_busy_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
