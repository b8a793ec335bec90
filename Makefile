# Tools first: the flow's recipes call the commands that tools/tools.mk
# defines.
include tools/tools.mk
include flow/flow.mk
include flow/views.mk
include tests/tests.mk
include scripts/checks.mk
include scripts/power.mk
