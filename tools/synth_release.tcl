# The netlists that link a release's RTL to the previous release's. No
# register behind a gate that the RTL instances gets a second, inferred
# gate. With the design read flat, gatesyn then infers no gate at all
# (SEQ-011), so the only gates are those of the RTL.
set_clock_gating -not_behind_gates
source tools/synth.tcl
