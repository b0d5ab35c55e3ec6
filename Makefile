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

# The whole sign-off on the GDS, in both modes at every corner, then the own
# checks on the routed database and their gate against signoff/pending; a
# recorded run is 'make signoff SIGNOFF_FLAGS="-j 11 --record"'. The views
# are written first, since the rebuilt check compares the committed ones
# with them. The own checks run even when the sign-off command fails, so
# that one run gives every result, and the target fails at the end if
# either failed.
#
# The sign-off command stands on a line without $(MAKE), because make -n
# runs every line that names it and would start the whole sign-off. It runs
# without make's variables: a variable set on make's command line reaches
# every command through MAKEFLAGS and the environment, and the sign-off's
# fault runs call make in their copies of the project. With FLOW_RTL given
# to make signoff, the planted reg_ack fault's synthesis took the named RTL
# in place of its patched copy and the fault went undetected (fix-pass run
# record, section 9).
SIGNOFF_FLAGS  ?= -j $(THREADS)
SIGNOFF_UNSET   = $(strip -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u MAKEOVERRIDES \
	$(foreach v,$(.VARIABLES),$(if $(filter command line,$(origin $(v))),-u $(v))))
SIGNOFF_STATUS  = build/signoff/full.status
signoff: gds
	$(MAKE) --no-print-directory views
	mkdir -p build/signoff; env $(SIGNOFF_UNSET) $(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/full; echo $$? > $(SIGNOFF_STATUS)
	$(MAKE) --no-print-directory own-checks-run
	@status=0; \
	$(SIGNOFF_GATE) || status=1; \
	test "$$(cat $(SIGNOFF_STATUS))" = 0 || { echo "signoff: the sign-off command failed, see build/signoff/full"; status=1; }; \
	exit $$status

clean:
	rm -rf build/flow build/signoff
