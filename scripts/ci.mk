# landing checks, in the order CI runs them
CI_STEPS ?= model-check vectors-check signoff-ci xcheck place equivalence early checks vt-check

.PHONY: ci signoff-ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)

signoff-ci:
	signoff run signoff/utiel_tsu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
