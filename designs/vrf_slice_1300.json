{
  "top": "vrf_slice",
  "files": [
    "rtl/vrf_pkg.sv",
    "rtl/vrf_residue_pkg.sv",
    "rtl/vrf_clock_gate.sv",
    "rtl/vrf_regfile.sv",
    "rtl/vrf_load_residue.sv",
    "rtl/vrf_shift_unit.sv",
    "rtl/vrf_wb_check.sv",
    "rtl/vrf_store_check.sv",
    "rtl/vrf_amount_check.sv",
    "rtl/vrf_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "vrf_tb",
    "files": [
      "rtl/vrf_sync2.sv",
      "rtl/vrf_reset_sync.sv",
      "rtl/vrf_reset_dist.sv",
      "rtl/vrf_decode.sv",
      "rtl/vrf_xbar.sv",
      "rtl/vrf_store_path.sv",
      "rtl/vrf_collector.sv",
      "rtl/vrf_regbank.sv",
      "rtl/vrf_regport.sv",
      "rtl/vrf_top.sv",
      "model/vrf_model.sv",
      "tb/vrf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=directed +seed=1",
      "+test=workload +seed=1",
      "+test=inject +seed=1",
      "+test=saturate +seed=1",
      "+test=regport +seed=3",
      "+test=r1_reset_core +seed=4",
      "+test=r4_reset_transfer +seed=5",
      "+test=reset_reg +seed=6",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrf_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vrf_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "generated": "written by flow/grade/design_json.py from designs/vrf_slice.json"
}
