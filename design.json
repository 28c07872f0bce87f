{
  "top": "despreader",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sincos_table.sv",
    "rtl/double_rail_checker.sv",
    "rtl/checked_accumulator.sv",
    "rtl/complex_multiplier.sv",
    "rtl/register_file.sv",
    "rtl/control.sv",
    "rtl/correlator_set.sv",
    "rtl/select_adder.sv",
    "rtl/energy_search.sv",
    "rtl/hypothesis_correlator.sv",
    "rtl/despreader_bank.sv",
    "rtl/fft_butterfly.sv",
    "rtl/normalizer.sv",
    "rtl/fine_divider.sv",
    "rtl/peak_search.sv",
    "rtl/estimator.sv",
    "rtl/phase_accumulator.sv",
    "rtl/rotator.sv",
    "rtl/sample_reader.sv",
    "rtl/timing_discriminator.sv",
    "rtl/redespreader.sv",
    "rtl/sample_buffer.sv",
    "rtl/despreader.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "despreader_tb",
    "files": [
      "tb/despreader_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=offsets",
      "+test=gap",
      "+test=stress +seed=1",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=registers",
      "+test=inject +seed=1",
      "+test=weak",
      "+test=edges",
      "+test=tracking",
      "+test=slow_tail"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/despreader_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
