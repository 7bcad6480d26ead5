# Tests and checks

.PHONY: ci test-model
ci:
	bash scripts/ci_checks.sh

test-model:
	python3 -m pytest -q tests/model
