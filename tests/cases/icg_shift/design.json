{
  "top": "icg_shift_case",
  "files": ["icg_case.v"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": null,
  "bench": null,
  "spec": null,
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/shift_none.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
