{
  "top": "corrector",
  "files": [
    "rtl/greenfinch_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/sram_256x64.sv",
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
    "rtl/corrector/corrector_terms.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "greenfinch_tb",
    "files": [
      "rtl/lib/reset_sync.sv",
      "rtl/lib/rf_128x64.sv",
      "rtl/lib/sync_2ff.sv",
      "rtl/engine/fp24_add.sv",
      "rtl/engine/fp24_from_int.sv",
      "rtl/engine/fp24_mul.sv",
      "rtl/engine/fp24_recip.sv",
      "rtl/engine/fp24_to_coef.sv",
      "rtl/engine/rls_engine.sv",
      "rtl/engine/rls_sequencer.sv",
      "rtl/engine/rls_term.sv",
      "rtl/spine/ahb_crossing.sv",
      "rtl/spine/ahb_slave.sv",
      "rtl/spine/loopback_align.sv",
      "rtl/spine/north_port.sv",
      "rtl/spine/register_hub.sv",
      "rtl/spine/row_station.sv",
      "rtl/spine/slot_control.sv",
      "rtl/spine/south_port.sv",
      "rtl/greenfinch_dpc.sv",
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
    "instance": "dut.u_corr0",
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
      "+test=engine"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/corrector.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/corrector/config.mk",
    "sdc": [
      "constraints/corrector.func.sdc",
      "constraints/corrector.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
