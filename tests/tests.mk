# TESTS
# Model rules, unit benches, the sign-off function checks and the flow
# through placement. `make ci` is the project's test command.
.PHONY: ci test-model test-units signoff-function

test-model:
	python3 -m pytest -q tests/model

test-units:
	bash tests/units/run_units.sh
	bash tests/units/ring/run.sh
	bash tests/units/planes/run.sh
	$(MAKE) -C tests/units/video
	python3 tests/units/estimator/run_estimator.py

# The mutants take the longest of all that make ci runs, so the function
# checks get the most cores.
FUNCTION_SIGNOFF_JOBS ?= 8
signoff-function:
	signoff run signoff/$(DESIGN_TOP).toml -j $(FUNCTION_SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants

# The function checks, the benches and the flow run side by side; each
# job's output is printed whole when it ends.
CI_JOBS ?= 4
ci:
	$(MAKE) --no-print-directory -j $(CI_JOBS) --output-sync=target ci-jobs

.PHONY: ci-jobs
ci-jobs: test-model test-units signoff-function ci-flow
