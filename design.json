{
  "top": "georgette_ide",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/tie_low.sv",
    "rtl/sram_128x64.sv",
    "rtl/gf128_mul.sv",
    "rtl/config_regs.sv",
    "rtl/ks_ingress.sv",
    "rtl/tag_free_list.sv",
    "rtl/tag_tracker.sv",
    "rtl/pad_store.sv",
    "rtl/req_encryptor.sv",
    "rtl/rsp_receive_buffer.sv",
    "rtl/rsp_credit.sv",
    "rtl/rsp_key_schedule.sv",
    "rtl/rsp_ghash.sv",
    "rtl/rsp_check_queue.sv",
    "rtl/rsp_beat_queue.sv",
    "rtl/rsp_stale_guard.sv",
    "rtl/rsp_decryptor.sv",
    "rtl/georgette_ide.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "clk_ks", "period_ns": 1.111, "target_ns": 1.111}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "rst_ks_n", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "georgette_ide_tb",
    "files": [
      "tb/model/georgette_model.sv",
      "tb/fabric_master.sv",
      "tb/link_partner.sv",
      "tb/keystream_source.sv",
      "tb/port_checks.sv",
      "tb/georgette_ide_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1 +last_seed=2",
      "+test=random +seed=3 +last_seed=4",
      "+test=errors +seed=1 +last_seed=2",
      "+test=config",
      "+test=duplicates",
      "+test=waitlimit",
      "+test=resets_alone",
      "+test=resets_both",
      "+test=idle +seed=1 +last_seed=2",
      "+test=refill",
      "+test=protocol"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/model/georgette_model.sv",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/georgette_ide.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
