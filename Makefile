SHELL := /bin/bash
.DEFAULT_GOAL := all

# threads per run, pinned so that runs repeat exactly
NUM_CORES ?= 6
SIGNOFF_CORES ?= 4

-include flow/bpp_port/port.mk
-include flow/bpp_port/scan_links.mk
-include flow/antalya_bpp/top.mk
-include verify.mk
-include checks.mk
-include flow/handoff.mk


.PHONY: test-model test-function test-coverage test-flow
.PHONY: all test model-test cases bench bench-top bench-port mutants-top coverage-top coverage-port lock early

all: handoff

# reference model and its cases
model-test:
	python3 -m pytest -q model/test_model.py

cases:
	python3 model/gen_cases.py
	git diff --exit-code tests/cases

# sign-off groups that need only the sources
lock:
	signoff lock

bench-top: $(TOP_MEMORY_VIEWS)
	signoff run signoff/antalya_bpp.toml --only lock,design,bench --out build/signoff_bench_top -j $(SIGNOFF_CORES)

bench-port:
	signoff run signoff/bpp_port.toml --only lock,design,bench --out build/signoff_bench_port -j $(SIGNOFF_CORES)

bench: bench-top bench-port

mutants-top: $(TOP_MEMORY_VIEWS)
	signoff run signoff/antalya_bpp.toml --only mutants --out build/signoff_mutants_top -j $(SIGNOFF_CORES)

coverage-top: $(TOP_MEMORY_VIEWS)
	signoff run signoff/antalya_bpp.toml --only coverage --out build/signoff_coverage_top -j $(SIGNOFF_CORES)

coverage-port:
	signoff run signoff/bpp_port.toml --only coverage --out build/signoff_coverage_port -j $(SIGNOFF_CORES)

early: port-early top-early

# the checks run on every landing, in four independent groups (make -j6 test)
test: test-model test-function test-coverage test-flow

test-model: model-test cases
	$(MAKE) verify-fourstate verify-fourstate-selftest

test-coverage: coverage-top
	$(MAKE) coverage-port

test-function: bench
	$(MAKE) mutants-top

# The top's placement in CI uses the placed partition's views, since the routed ones take hours.
test-flow: port-place
	$(MAKE) port-early port-check port-check-selftest
	$(MAKE) top-place PORT_ROUTED=no
	$(MAKE) top-early top-check top-check-selftest top-detours-selftest PORT_ROUTED=no
