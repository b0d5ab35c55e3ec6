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

# The whole sign-off on the GDS, in both modes at every corner, then the
# project's own checks on the routed database and the gate that holds their
# misses against signoff/pending; a recorded run is
# 'make signoff SIGNOFF_FLAGS="-j 11 --record"'. The hand-off views are
# written first, since the rebuilt check compares the committed ones with
# them. The own checks follow the sign-off command, so that its fault runs
# do not copy their build folders, and they run even when it fails, so that
# one run gives every result. The target fails at the end if either failed.
#
# No line but the views' and the own checks' names $(MAKE), because make -n
# runs such a line: the sign-off command would then run in full.
SIGNOFF_FLAGS  ?= -j $(THREADS)
SIGNOFF_STATUS  = build/signoff/full.status
signoff: gds
	$(MAKE) --no-print-directory views
	mkdir -p build/signoff; $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory own-checks-run
	@status=0; \
	$(SIGNOFF_GATE) || status=1; \
	test "$$(cat $(SIGNOFF_STATUS))" = 0 || { echo "signoff: the sign-off command failed, see build/signoff/full"; status=1; }; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
