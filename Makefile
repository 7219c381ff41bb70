
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
export TMPDIR := /tmp

LEVELS := fec_phy fec_tile

.PHONY: all model model-check test-units bench coverage mutants mutant-checks eco1-checks xcheck ci ci-early clean

all: bench

# REFERENCE MODEL AND VECTORS
model:
	$(MAKE) -C model

# The generated vectors and idle codeword must equal the committed ones.
model-check: model
	git diff --exit-code -- tests/cases rtl/fec_pkg.sv

# UNIT BENCHES
test-units:
	scripts/test_rs_engine.sh
	scripts/test_fec_phy.sh
	scripts/test_tile_units.sh

# SIGN-OFF FUNCTION CHECKS
bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; \
	done

# Line and branch coverage of the bench at both levels, each exclusion with its reason in the level's
# configuration. In CI from RTL freeze on.
coverage:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only coverage --out build/signoff/$$level.coverage || exit 1; \
	done

mutants:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only mutants --out build/signoff/$$level.mutants || exit 1; \
	done

# Survivors of the mutants check: proofs against the design and a run of the partition's bench, each
# row of tests/cases/mutant_checks.txt with the result it must give
mutant-checks:
	scripts/mutant_checks.sh

# Clearing reads of a saturated counter in the patched register block, proved from any register state
eco1-checks: eco1-sources
	scripts/eco1_checks.sh

# OWN CHECKS
xcheck:
	scripts/xcheck.sh

include flow/flow.mk
include flow/eco1.mk
include scripts/own.mk

# CONTINUOUS INTEGRATION
ci: model-check test-units xcheck bench eco1-bench eco1-checks coverage mutants mutant-checks ci-flow ci-early

# Early sign-off on the placed partition and on the top's synthesized netlist. CI does not route the
# partition, so the top is synthesized here with fec_phy as a black box instead of its abstract.
CI_TILE = build/ci/fec_tile
CI_SRAM_VIEWS = ADDITIONAL_LEFS=$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
                ADDITIONAL_LIBS=$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

$(CI_TILE)/1_synth.v: $(call sources,fec_tile) flow/fec_tile/config.mk constraints/fec_tile_func.sdc
	rm -rf $(CI_TILE)/orfs
	mkdir -p $(CI_TILE)
	$(ORFS) DESIGN_CONFIG=flow/fec_tile/config.mk WORK_HOME=$(CURDIR)/$(CI_TILE)/orfs NUM_CORES=$(THREADS_fec_tile) \
	  "DONT_USE_CELLS=$(DONT_USE)" SYNTH_BLACKBOXES=fec_phy $(CI_SRAM_VIEWS) \
	  $(CURDIR)/$(CI_TILE)/orfs/results/asap7/fec_tile/base/1_2_yosys.v > $(CI_TILE)/synth.log 2>&1 \
	  || { tail -30 $(CI_TILE)/synth.log; exit 1; }
	cp $(CI_TILE)/orfs/results/asap7/fec_tile/base/1_2_yosys.v $@

ci-early: build/fec_phy/5_global_place.odb $(CI_TILE)/1_synth.v
	$(SIGNOFF) run signoff/fec_phy.toml --early build/fec_phy/5_global_place.odb --out build/signoff/fec_phy.early
	$(SIGNOFF) run signoff/fec_tile.toml --early $(CI_TILE)/1_synth.v --out build/signoff/fec_tile.early

clean:
	rm -rf build/*
