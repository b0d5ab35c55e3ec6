# ============================================================================
# Makefile  Build, test and sign-off targets of Zermatt-CLP
# ============================================================================

SHELL      := /bin/bash
SIGNOFF    ?= signoff
CONFIG     := signoff/zermatt_clp.toml
THREADS    ?= 8

.PHONY: all ci bench mutants model-test fp-test unit-test cases signoff signoff-early clean

all: place

# ------------------------------------------------------------ verification
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/mutants

model-test:
	python3 -m unittest tests/model/test_zclp_model.py

fp-test:
	tests/fp/run.sh

cases:
	python3 tests/gen_cases.py

# ------------------------------------------------------------ physical flow
include flow/flow.mk

signoff-early: place
	$(SIGNOFF) run $(CONFIG) --early $(PLACED_ODB) --out build/signoff/early

# ------------------------------------------------------------ continuous integration
ci:
	scripts/ci.sh

# The whole sign-off on the GDS, in both modes at every corner; a recorded
# run is 'make signoff SIGNOFF_FLAGS="-j 11 --record"'. The hand-off views
# are written first, since the rebuilt check compares the committed ones
# with them.
SIGNOFF_FLAGS ?= -j $(THREADS)
signoff: gds
	$(MAKE) --no-print-directory views
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full

clean:
	rm -rf build/flow build/signoff
