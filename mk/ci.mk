# Continuous integration entry point, called by .ci/run
.PHONY: ci
ci:
	bash scripts/ci.sh
