# TESTBENCH RUNS
BENCH_BUILD = build/tb
BENCH_LIST = tb/muon_sorter_tb.f
BENCH_TESTS = workload boundaries invalid params clamps clamped railoff resets weights0 registers cfgbus masks \
  mask_shift
BENCH_PERIOD_NS = 0.924
BENCH_BINARY = $(BENCH_BUILD)/verilator/muon_sorter_tb
BENCH_SOURCES = $(shell cat $(BENCH_LIST))

# Every RTL file must be on the bench's list, so a new unit is never left out of the runs.
bench.list: FORCE
	@missing=$$(for file in $(sort $(wildcard rtl/*/*.sv)); do grep -qx "$$file" $(BENCH_LIST) || echo $$file; done); \
	  test -z "$$missing" || { echo "not in $(BENCH_LIST): $$missing"; exit 1; }

$(BENCH_BINARY): $(BENCH_SOURCES) $(BENCH_LIST)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module muon_sorter_tb -f $(BENCH_LIST) --Mdir $(@D) -o muon_sorter_tb > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# Each run passes only on a last line of BENCH PASS.
bench: bench.list $(BENCH_BINARY)
	@mkdir -p $(BENCH_BUILD)/runs
	@failed=0; for test in $(BENCH_TESTS); do \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+20 \
	    > $(BENCH_BUILD)/runs/$$test.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(BENCH_BUILD)/runs/$$test.log | tail -1); \
	  last=$$(grep -v '^- ' $(BENCH_BUILD)/runs/$$test.log | grep -v '^$$' | tail -1); \
	  test "$$last" = "BENCH PASS" || { failed=1; verdict="BENCH FAIL"; }; \
	  printf '%-12s %-11s %6.2f s\n' $$test "$${verdict:-no verdict}" $$seconds; \
	done; exit $$failed

# BENCH ON A COPY WITH A STUCK MASK BIT
# Passes only when some mask run fails on it. The copy of the RTL goes to build/, and the bench reads its crossing
# files from tests/cases as the bench of the sources does.
BENCH_BAD_PATCH = tests/cases/bad_sector_mask_stuck.patch
BENCH_BAD_BUILD = $(BENCH_BUILD)/bad
BENCH_BAD_TESTS = mask_sectors mask_edges mask_random mask_timing mask_resets mask_railoff mask_shift

bench.bad: $(BENCH_SOURCES) $(BENCH_LIST) $(BENCH_BAD_PATCH)
	@rm -rf $(BENCH_BAD_BUILD) && mkdir -p $(BENCH_BAD_BUILD)/src $(BENCH_BAD_BUILD)/runs
	@cp -r rtl tb $(BENCH_BAD_BUILD)/src/
	@patch -p1 -s --no-backup-if-mismatch -d $(BENCH_BAD_BUILD)/src < $(BENCH_BAD_PATCH) \
	  || { echo "$(BENCH_BAD_PATCH) does not apply"; exit 1; }
	@cd $(BENCH_BAD_BUILD)/src && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module muon_sorter_tb -f tb/muon_sorter_tb.f --Mdir $(CURDIR)/$(BENCH_BAD_BUILD)/verilator -o muon_sorter_tb \
	  > $(CURDIR)/$(BENCH_BAD_BUILD)/build.log 2>&1 || { tail -30 $(CURDIR)/$(BENCH_BAD_BUILD)/build.log; exit 1; }
	@: > $(BENCH_BAD_BUILD)/failed; for test in $(BENCH_BAD_TESTS); do \
	  $(BENCH_BAD_BUILD)/verilator/muon_sorter_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+20 \
	    > $(BENCH_BAD_BUILD)/runs/$$test.log 2>&1; \
	  last=$$(grep -v '^- ' $(BENCH_BAD_BUILD)/runs/$$test.log | grep -v '^$$' | tail -1); \
	  test "$$last" = "BENCH PASS" || echo $$test >> $(BENCH_BAD_BUILD)/failed; \
	done
	@test -s $(BENCH_BAD_BUILD)/failed || { echo "FAIL: no mask run fails with $(BENCH_BAD_PATCH)"; exit 1; }
	@echo "PASS: the stuck mask bit is caught by $$(xargs < $(BENCH_BAD_BUILD)/failed)"

# TILE BENCH
# The tile's own bench, at its ports. It takes the clock gate cell's model, as the top's list does.
TILE_BENCH_BUILD = build/tb/tile
TILE_BENCH_RUNS = seed=1 seed=2
TILE_BENCH_SOURCES = rtl/common/sorter_pkg.sv rtl/common/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(sort $(wildcard rtl/tile/*.sv)) tb/sorter_tile_tb.sv
TILE_BENCH_BINARY = $(TILE_BENCH_BUILD)/sorter_tile_tb

$(TILE_BENCH_BINARY): $(TILE_BENCH_SOURCES)
	@mkdir -p $(@D)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module sorter_tile_tb $(TILE_BENCH_SOURCES) --Mdir $(@D) -o sorter_tile_tb > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

bench.tile: $(TILE_BENCH_BINARY)
	@mkdir -p $(TILE_BENCH_BUILD)/runs
	@failed=0; for run in $(TILE_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TILE_BENCH_BINARY) +$$run +period_ns=$(BENCH_PERIOD_NS) +verilator+error+limit+20 \
	    > $(TILE_BENCH_BUILD)/runs/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $(TILE_BENCH_BUILD)/runs/$$run.log | tail -1); \
	  last=$$(grep -v '^- ' $(TILE_BENCH_BUILD)/runs/$$run.log | grep -v '^$$' | tail -1); \
	  test "$$last" = "BENCH PASS" || { failed=1; verdict="BENCH FAIL"; }; \
	  printf '%-12s %-11s %6.2f s\n' $$run "$${verdict:-no verdict}" $$seconds; \
	done; exit $$failed

# CLOCK GATE RULE BENCHES
# Each holds every clock gate to the cycles that its group loads in, through a checker bound into the gate cell.
GATE_BENCH_BUILD = build/tb/gates
GATE_BENCH_RUNS = seed=1 seed=2
GATE_BENCH_FILES = tb/gate_rules_pkg.sv tb/gate_rules_probe.sv
GATE_TILE_SOURCES = rtl/common/sorter_pkg.sv rtl/common/clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv \
  $(sort $(wildcard rtl/tile/*.sv)) $(GATE_BENCH_FILES) tb/gate_rules_tile_tb.sv
GATE_TOP_SOURCES = $(filter-out tb/muon_sorter_tb.sv,$(BENCH_SOURCES)) $(GATE_BENCH_FILES) tb/gate_rules_top_tb.sv
VERILATE_BENCH = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4

# Builds $(1) from the sources $(2) into $(3), and runs each seed with its log in $(3)/runs.
define gate_bench_runs
	@mkdir -p $(3)/runs
	$(VERILATE_BENCH) --top-module $(1) $(2) --Mdir $(3) -o $(1) > $(3)/build.log 2>&1 \
	  || { tail -30 $(3)/build.log; exit 1; }
	@failed=0; for run in $(GATE_BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(3)/$(1) +$$run +period_ns=$(BENCH_PERIOD_NS) > $(3)/runs/$$run.log 2>&1; \
	  seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  last=$$(grep -v '^- ' $(3)/runs/$$run.log | grep -v '^$$' | tail -1); \
	  verdict=BENCH\ PASS; test "$$last" = "BENCH PASS" || { failed=1; verdict=BENCH\ FAIL; }; \
	  printf '%-24s %-8s %-11s %6.2f s\n' $(1) $$run "$$verdict" $$seconds; \
	done; echo $$failed > $(3)/failed
endef

bench.gates: $(GATE_TILE_SOURCES) $(GATE_TOP_SOURCES)
	$(call gate_bench_runs,gate_rules_tile_tb,$(GATE_TILE_SOURCES),$(GATE_BENCH_BUILD)/tile)
	$(call gate_bench_runs,gate_rules_top_tb,$(GATE_TOP_SOURCES),$(GATE_BENCH_BUILD)/top)
	@test "$$(cat $(GATE_BENCH_BUILD)/tile/failed $(GATE_BENCH_BUILD)/top/failed)" = "$$(printf '0\n0')"

# TILE GATE BENCH ON A COPY WITH A GATE HELD OPEN
# Passes only when every seed fails on the copy and names the broken gate.
GATE_BAD_PATCH = tests/cases/bad_gate_enable_held.patch
GATE_BAD_BUILD = $(GATE_BENCH_BUILD)/bad
GATE_BAD_GATE = u_disp.g_slot

bench.gates.bad: $(GATE_TILE_SOURCES) $(GATE_BAD_PATCH)
	@rm -rf $(GATE_BAD_BUILD) && mkdir -p $(GATE_BAD_BUILD)/src
	@cp -r rtl tb $(GATE_BAD_BUILD)/src/
	@patch -p1 -s --no-backup-if-mismatch -d $(GATE_BAD_BUILD)/src < $(GATE_BAD_PATCH) \
	  || { echo "$(GATE_BAD_PATCH) does not apply"; exit 1; }
	$(call gate_bench_runs,gate_rules_tile_tb,$(addprefix $(GATE_BAD_BUILD)/src/,$(GATE_TILE_SOURCES)),$(GATE_BAD_BUILD))
	@for run in $(GATE_BENCH_RUNS); do \
	  grep -q '^BENCH FAIL$$' $(GATE_BAD_BUILD)/runs/$$run.log && grep -q '$(GATE_BAD_GATE).*enable 1 outside its cycles' \
	    $(GATE_BAD_BUILD)/runs/$$run.log || { echo "FAIL: $$run does not catch $(GATE_BAD_PATCH)"; exit 1; }; \
	done
	@echo "PASS: both seeds catch $(GATE_BAD_PATCH)"; grep -m1 'outside its cycles' $(GATE_BAD_BUILD)/runs/seed=1.log

# REQUEST HELD THROUGH A CORE RESET AND READS CUT BY A REGISTER PORT RESET
# Runs on the sources, where it must pass, and on two bad copies, where it must fail: one with request_we
# toggling on every cfg_clk edge while a request is held, and one whose core acknowledge and read data clear
# on the clk copy of cfg_rst_n.
REQUEST_BENCH_BUILD = build/tb/request
REQUEST_BENCH_FILES = $(filter-out tb/muon_sorter_tb.sv,$(BENCH_SOURCES)) tb/request_reset_tb.sv
REQUEST_BAD_PATCHES = tests/cases/bad_request_we_toggle.patch tests/cases/bad_port_reset_clear.patch

# Builds the bench from the sources $(1) into $(2) and runs it, with its verdict in $(2)/verdict.
define request_bench_run
	@mkdir -p $(2)
	$(VERILATE_BENCH) --top-module request_reset_tb $(1) --Mdir $(2) -o request_reset_tb > $(2)/build.log 2>&1 \
	  || { tail -30 $(2)/build.log; exit 1; }
	@$(2)/request_reset_tb +period_ns=$(BENCH_PERIOD_NS) > $(2)/run.log 2>&1; \
	  last=$$(grep -v '^- ' $(2)/run.log | grep -v '^$$' | tail -1); \
	  verdict=$$(test "$$last" = "BENCH PASS" && echo pass || echo fail); echo $$verdict > $(2)/verdict; \
	  printf '%-40s %s\n' $(2) "$$(grep -E 'checks,' $(2)/run.log || echo 'no count')"
endef

# Builds and runs the bench on a copy of the sources with the patch $(1), in $(2).
define request_bench_bad
	@rm -rf $(2) && mkdir -p $(2)/src
	@cp -r rtl tb $(2)/src/
	@patch -p1 -s --no-backup-if-mismatch -d $(2)/src < $(1) || { echo "$(1) does not apply"; exit 1; }
	$(call request_bench_run,$(addprefix $(2)/src/,$(REQUEST_BENCH_FILES)),$(2))
endef

bench.request: $(REQUEST_BENCH_FILES) $(REQUEST_BAD_PATCHES)
	$(call request_bench_run,$(REQUEST_BENCH_FILES),$(REQUEST_BENCH_BUILD)/rtl)
	$(call request_bench_bad,tests/cases/bad_request_we_toggle.patch,$(REQUEST_BENCH_BUILD)/bad)
	$(call request_bench_bad,tests/cases/bad_port_reset_clear.patch,$(REQUEST_BENCH_BUILD)/bad_port_reset)
	@test "$$(cat $(REQUEST_BENCH_BUILD)/rtl/verdict)" = pass || { echo "FAIL: the bench fails on the sources"; exit 1; }
	@test "$$(cat $(REQUEST_BENCH_BUILD)/bad/verdict)" = fail \
	  || { echo "FAIL: tests/cases/bad_request_we_toggle.patch is not caught"; exit 1; }
	@test "$$(cat $(REQUEST_BENCH_BUILD)/bad_port_reset/verdict)" = fail \
	  || { echo "FAIL: tests/cases/bad_port_reset_clear.patch is not caught"; exit 1; }
	@echo "PASS: the sources pass and both bad copies are caught"; \
	  grep -m1 'cfg_rdata expected' $(REQUEST_BENCH_BUILD)/bad/run.log; \
	  grep -m1 'cfg_rdata expected' $(REQUEST_BENCH_BUILD)/bad_port_reset/run.log

# RELEASE COUNT RESET PROOF
# Top mutant 96 sets the reset value of release_count_q to 1. The proof compares every port of power_control
# on the sources with the same module on a patched copy, from the edge that samples a core reset on, by
# induction over any defined inputs. It must prove that copy equal and find the difference in the bad copy.
PROOF_BUILD = build/proof
PROOF_PATCH = tests/cases/equivalent_release_count_reset.patch
PROOF_BAD_PATCH = tests/cases/bad_pulse_count_reset.patch
PROOF_SAT = sat -tempinduct -prove trigger 0 -set-at 1 in_rst 1 -set-init-undef -set-def-inputs -seq 1 -maxsteps 20 miter

# Proves power_control patched by $(1) against the sources in $(2), with the outcome in $(2)/outcome.
define power_control_proof
	@rm -rf $(2) && mkdir -p $(2)/src
	@cp -r rtl $(2)/src/
	@patch -p1 -s --no-backup-if-mismatch -d $(2)/src < $(1) || { echo "$(1) does not apply"; exit 1; }
	@sed 's/^module power_control (/module power_control_copy (/' $(2)/src/rtl/top/power_control.sv > $(2)/copy.sv
	@yosys -q -l $(2)/proof.log -p 'read_verilog -sv rtl/top/power_control.sv $(2)/copy.sv; prep; async2sync; \
	  miter -equiv -flatten -make_outputs power_control power_control_copy miter; hierarchy -top miter; flatten; \
	  $(PROOF_SAT)' > /dev/null 2>&1; \
	  if grep -q 'Induction step proven: SUCCESS' $(2)/proof.log; then echo equal > $(2)/outcome; \
	  elif grep -q 'model found for base case: FAIL' $(2)/proof.log; then echo different > $(2)/outcome; \
	  else echo undecided > $(2)/outcome; fi; printf '%-24s %s\n' $(2) "$$(cat $(2)/outcome)"
endef

proof.release_count: rtl/top/power_control.sv $(PROOF_PATCH) $(PROOF_BAD_PATCH)
	$(call power_control_proof,$(PROOF_PATCH),$(PROOF_BUILD)/release_count)
	$(call power_control_proof,$(PROOF_BAD_PATCH),$(PROOF_BUILD)/bad)
	@test "$$(cat $(PROOF_BUILD)/release_count/outcome)" = equal || { echo "FAIL: $(PROOF_PATCH) not proved equal"; exit 1; }
	@test "$$(cat $(PROOF_BUILD)/bad/outcome)" = different || { echo "FAIL: $(PROOF_BAD_PATCH) not found different"; exit 1; }
	@echo "PASS: $(PROOF_PATCH) proved equal at every port, $(PROOF_BAD_PATCH) found different"

# The model's own checks of the specification's examples, and the crossing files from it.
model.check:
	python3 model/test_model.py

cases:
	python3 model/make_cases.py

.PHONY: bench bench.bad bench.gates bench.gates.bad bench.list bench.request bench.tile proof.release_count model.check cases FORCE
FORCE:
