# Snowdon-MCS build, test and sign-off targets. Results go to build/, which may be a link to a cache folder.

SIGNOFF_CONFIG := signoff/snowdon_mcs.toml
THREADS ?= 8

.PHONY: all bench mutants other-k ci cases synth place check-floorplan early signoff clean

all: place

include model/cases.mk
include flow/flow.mk
include scripts/checks.mk

# FUNCTION
bench: sram-power-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out build/signoff/bench

mutants: sram-power-views
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/mutants

# The bench and regenerated model cases on copies with the other allowed numbers of fanout classes.
other-k:
	for classes in 4 5 6; do scripts/other_k.sh $$classes || exit 1; done

# CONTINUOUS INTEGRATION
ci:
	scripts/ci_checks.sh

clean:
	rm -rf build/*
