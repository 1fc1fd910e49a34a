# RELEASE 1.2 TESTBENCH RUNS
# The patched bench is built from the patched copy and run from the repository root, so it reads its crossing
# files from tests/cases as release 1.1's bench does.
ECO_BENCH_BUILD = $(ECO_WORK)/tb
ECO_BENCH_BINARY = $(ECO_BENCH_BUILD)/verilator/muon_sorter_tb
ECO_MASK_TESTS = mask_sectors mask_edges mask_random mask_timing mask_resets mask_railoff mask_shift masks
ECO_BENCH_TESTS = $(BENCH_TESTS) $(ECO_MASK_TESTS)

ECO_BAD_PATCH = tests/cases/bad_sector_mask_stuck.patch
ECO_BAD_SRC = $(ECO_WORK)/bad/src
ECO_BAD_BUILD = $(ECO_WORK)/bad/tb
ECO_BAD_BINARY = $(ECO_BAD_BUILD)/verilator/muon_sorter_tb

# $(call eco_bench_build,SOURCE_COPY,BINARY)
define eco_bench_build
	@mkdir -p $(dir $(2))
	cd $(1) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module muon_sorter_tb -f tb/muon_sorter_tb.f --Mdir $(CURDIR)/$(dir $(2)) -o $(notdir $(2)) \
	  > $(CURDIR)/$(dir $(2))build.log 2>&1 || { tail -30 $(CURDIR)/$(dir $(2))build.log; exit 1; }
endef

# $(call eco_bench_runs,BINARY,RUN_FOLDER,TESTS)
# Prints one line per run and lists the runs that did not end in BENCH PASS in RUN_FOLDER/failed.
define eco_bench_runs
	@mkdir -p $(2) && : > $(2)/failed
	@for test in $(3); do \
	  start=$$(date +%s.%N); \
	  $(1) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+20 > $(2)/$$test.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(2)/$$test.log | tail -1); \
	  last=$$(grep -v '^- ' $(2)/$$test.log | grep -v '^$$' | tail -1); \
	  test "$$last" = "BENCH PASS" || { echo $$test >> $(2)/failed; verdict="BENCH FAIL"; }; \
	  printf '%-13s %-11s %6.2f s\n' $$test "$${verdict:-no verdict}" $$seconds; \
	done
endef

# PATCHED BENCH
$(ECO_BENCH_BINARY): $(ECO_SRC)/PATCHED
	$(call eco_bench_build,$(ECO_SRC),$@)

eco.bench: $(ECO_BENCH_BINARY)
	$(call eco_bench_runs,$(ECO_BENCH_BINARY),$(ECO_BENCH_BUILD)/runs,$(ECO_BENCH_TESTS))
	@test ! -s $(ECO_BENCH_BUILD)/runs/failed || { echo "failed: $$(cat $(ECO_BENCH_BUILD)/runs/failed | xargs)"; exit 1; }

eco.model.check: $(ECO_SRC)/PATCHED
	python3 $(ECO_SRC)/model/test_model.py

# The mask crossing files come from the patched model. Release 1.1's files must come out of it unchanged.
eco.cases: $(ECO_SRC)/PATCHED
	@rm -rf $(ECO_WORK)/cases
	python3 $(ECO_SRC)/model/make_cases.py --out $(ECO_WORK)/cases
	@for file in $(ECO_WORK)/cases/*.hex; do \
	  name=$$(basename $$file); \
	  case $$name in \
	    mask_*) cp $$file tests/cases/$$name ;; \
	    *) cmp -s $$file tests/cases/$$name || { echo "$$name differs from release 1.1's"; exit 1; } ;; \
	  esac; \
	done

# BENCH ON A COPY WITH A STUCK MASK BIT
# Passes only when some mask run fails on it.
$(ECO_BAD_SRC)/PATCHED: $(ECO_SRC)/PATCHED $(ECO_BAD_PATCH)
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(@D)/
	@patch -p1 -s --no-backup-if-mismatch -d $(@D) < $(ECO_BAD_PATCH) || { echo "$(ECO_BAD_PATCH) does not apply"; exit 1; }
	@echo $(ECO_BAD_PATCH) > $@

$(ECO_BAD_BINARY): $(ECO_BAD_SRC)/PATCHED
	$(call eco_bench_build,$(ECO_BAD_SRC),$@)

eco.bench.bad: $(ECO_BAD_BINARY)
	$(call eco_bench_runs,$(ECO_BAD_BINARY),$(ECO_BAD_BUILD)/runs,$(ECO_MASK_TESTS))
	@test -s $(ECO_BAD_BUILD)/runs/failed || { echo "no mask run fails with $(ECO_BAD_PATCH)"; exit 1; }
	@echo "caught by: $$(cat $(ECO_BAD_BUILD)/runs/failed | xargs)"

.PHONY: eco.bench eco.model.check eco.cases eco.bench.bad
