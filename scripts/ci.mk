# landing checks, in the order CI runs them
CI_STEPS ?= model-check vectors-check signoff-ci xcheck place equivalence early checks vt-check

.PHONY: ci signoff-ci
ci:
	scripts/ci_steps.sh $(CI_STEPS)

# the 1.1 GHz grade runs the same twelve bench runs at its own period
signoff-ci:
	signoff run signoff/utiel_tsu.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
	signoff run signoff/utiel_tsu_1100mhz.toml --only lock,design,bench --out build/signoff-ci-1100mhz
