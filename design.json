{
  "top": "snowdon_mcs",
  "files": [
    "rtl/mcs_pkg.sv",
    "rtl/mcs_clock_gate.sv",
    "rtl/mcs_sync.sv",
    "rtl/mcs_reset_sync.sv",
    "rtl/mcs_sram_sp_256x64.sv",
    "rtl/mcs_sram_1r1w_64x64.sv",
    "rtl/mcs_slot_timer.sv",
    "rtl/mcs_ingress.sv",
    "rtl/mcs_queue_pair.sv",
    "rtl/mcs_head_stage.sv",
    "rtl/mcs_matcher.sv",
    "rtl/mcs_residue_store.sv",
    "rtl/mcs_regs.sv",
    "rtl/snowdon_mcs.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_reg", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "snowdon_mcs_tb",
    "files": ["tb/snowdon_mcs_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": ["+test=workload", "+test=idle+waiting_classes", "+test=partial", "+test=latency", "+test=reset_core",
                 "+test=reset_reg", "+test=errors+drop_while_held", "+test=registers +verilator+rand+reset+2", "+test=cases", "+test=random +seed=1 +verilator+rand+reset+2",
                 "+test=random +seed=2 +verilator+rand+reset+2", "+test=arrival+waiting_inputs"]
  },
  "spec": "doc/specification.rst",
  "model": "model/mcs_model.py",
  "macros": ["fakeram_256x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_slot_cycles", "claimed": 12},
  "lineage": {"kind": "own", "documents": [
    "Yang et al., Multicast scheduling algorithm with a dynamic weight for the input buffered crossbar",
    "Two-stage multicast switch with 100% throughput (TSMS, LFCNF-UMBA)"
  ]}
}
