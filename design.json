{
  "top": "ldpc_decoder",
  "files": [
    "rtl/ldpc_pkg.sv",
    "rtl/basis_builder.sv",
    "rtl/candidate_sorter.sv",
    "rtl/check_state_memory.sv",
    "rtl/check_unit.sv",
    "rtl/clock_gate.sv",
    "rtl/config_table.sv",
    "rtl/decode_control.sv",
    "rtl/delta_sorter.sv",
    "rtl/edge_fifo.sv",
    "rtl/half_sort.sv",
    "rtl/ldpc_decoder.sv",
    "rtl/llr_converter.sv",
    "rtl/message_generator.sv",
    "rtl/output_packer.sv",
    "rtl/posterior_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/sorted_list.sv",
    "rtl/stream_in_slice.sv",
    "rtl/stream_out_slice.sv",
    "rtl/symbol_candidates.sv",
    "rtl/syndrome_check.sv",
    "rtl/vector_merge.sv",
    "rtl/vector_subtract.sv"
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
    "sync": false
  },
  "bench": {
    "top": "ldpc_decoder_tb",
    "files": [
      "tb/ldpc_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=packets",
      "+test=errors",
      "+test=flow_control +seed=1",
      "+test=flow_control +seed=2",
      "+test=reset_idle",
      "+test=reset_load",
      "+test=reset_decode",
      "+test=reset_unload",
      "+test=limits",
      "+test=convergence",
      "+test=mixed +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ldpc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/ldpc_decoder_func.sdc"
    ]
  },
  "goal": {
    "figure": "codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Décodage des codes LDPC par l'algorithme λMin"
    ]
  }
}
