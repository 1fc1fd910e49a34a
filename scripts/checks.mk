# PROJECT CHECKS
CHECKS_BUILD = build/checks
CHECKS_MAKEFILE ?= Makefile
CHECK_PYTHON ?= python3
TIMER ?= sta
SCAN_SIMULATOR_CHECK = command -v iverilog > /dev/null || { echo "iverilog is not installed"; exit 1; }

TILE_SYNTH = build/sorter_tile/synth/sorter_tile.v
TILE_PLACED_DEF = build/sorter_tile/db/3_place.def
TILE_FINAL_DEF = build/sorter_tile/final/sorter_tile.def
TILE_FINAL = build/sorter_tile/final/sorter_tile.v
TILE_LEF = build/sorter_tile/views/sorter_tile.lef
TOP_SYNTH = build/muon_sorter/synth/muon_sorter.v
TOP_PLACED_DEF = build/muon_sorter/db/3_place.def
TOP_FINAL_DEF = build/muon_sorter/final/muon_sorter.def
TOP_FINAL = build/muon_sorter/final/muon_sorter.v
TILE_SUPPLIES = build/sorter_tile/final/sorter_tile_supplies.v

# Each level's parasitics from its own sign-off run.
TILE_SPEF_DIR ?= build/signoff/sorter_tile/parasitics
TOP_SPEF_DIR ?= build/signoff/muon_sorter/parasitics
FLAT_MODES = func railoff shift
FLAT_CORNERS = SS FF

# The four-state run uses the simulator named in tools/tools.mk. The clamped test runs the workload's crossings
# with DISP_OFF left at its reset value.
FOUR_STATE_TEST ?= clamped
FOUR_STATE_CROSSINGS ?= 1100
FOUR_STATE_BENCH ?= tb/muon_sorter_tb.sv

# CLAMP STRUCTURE
checks.clamp:
	$(CHECK_PYTHON) scripts/clamp_check.py $(TILE_SYNTH)

checks.clamp.final:
	$(CHECK_PYTHON) scripts/clamp_check.py $(TILE_FINAL) --def $(TILE_FINAL_DEF)

# FLOORPLAN, PINS, LAYERS AND CHAINS
checks.floorplan:
	$(CHECK_PYTHON) scripts/floorplan_check.py $(TILE_PLACED_DEF) --level sorter_tile \
	  --settings flow/sorter_tile/setup.tcl --synth $(TILE_SYNTH)

checks.floorplan.final:
	$(CHECK_PYTHON) scripts/floorplan_check.py $(TILE_FINAL_DEF) --level sorter_tile \
	  --settings flow/sorter_tile/setup.tcl --synth $(TILE_SYNTH)
	$(CHECK_PYTHON) scripts/floorplan_check.py $(TOP_FINAL_DEF) --level muon_sorter \
	  --settings flow/muon_sorter/setup.tcl --lef $(TILE_LEF) --tile-def $(TILE_FINAL_DEF)

checks.floorplan.top:
	$(CHECK_PYTHON) scripts/floorplan_check.py $(TOP_PLACED_DEF) --level muon_sorter \
	  --settings flow/muon_sorter/setup.tcl --lef $(TILE_LEF) --tile-def $(TILE_PLACED_DEF)

# BUMP FEED POINTS
# Sign-off reads the committed copy of the feed points, which must be the one that the top floorplan wrote.
# $(call bumps_check,BUILT,COMMITTED)
bumps_check = ( test -s $(1) || { echo "FAIL: no $(1)"; exit 1; }; \
  cmp -s $(1) $(2) || { echo "FAIL: $(2) differs from the top floorplan's $(1)"; exit 1; }; \
  echo "PASS: $(2) is the top floorplan's" )

checks.bumps:
	@$(call bumps_check,build/muon_sorter/pdn/muon_sorter.bumps.toml,signoff/muon_sorter.bumps.toml)

# SLVT SHARE
checks.slvt:
	$(CHECK_PYTHON) scripts/slvt_share.py --tile $(TILE_FINAL) --top $(TOP_FINAL)

# FLAT TIMING
checks.flat_timing:
	@mkdir -p $(CHECKS_BUILD)/flat_timing
	@command -v $(TIMER) > /dev/null || { echo "$(TIMER) is not installed"; exit 1; }
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  log=$(CHECKS_BUILD)/flat_timing/$$mode.$$corner.log; \
	  SIGNOFF_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=constraints/muon_sorter.sdc \
	    FLAT_TOP_NETLIST=$(TOP_FINAL) FLAT_TILE_NETLIST=$(TILE_FINAL) \
	    FLAT_TOP_SPEF=$(TOP_SPEF_DIR)/$$corner.spef FLAT_TILE_SPEF=$(TILE_SPEF_DIR)/$$corner.spef \
	    timeout 3600 $(TIMER) -no_splash -exit scripts/flat_timing.tcl > $$log 2>&1; \
	  result=$$?; grep -E '^(ok|FAIL|error|mode)' $$log; \
	  if [ $$result -ne 0 ] || ! grep -q '^PASS' $$log; then status=1; fi; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "PASS: flat timing in every mode and corner"; else echo "FAIL: flat timing"; fi; \
	exit $$status

# PLACED CELLS
# A report, not a check: the placed cells of each level without fill, tap and decap cells.
report.cells:
	$(CHECK_PYTHON) scripts/cell_count.py --tile $(TILE_FINAL_DEF) --top $(TOP_FINAL_DEF)

# IR AT 1.25 TIMES
checks.ir:
	$(CHECK_PYTHON) scripts/ir_scaled.py

# SCAN SHIFT
checks.scan:
	@$(SCAN_SIMULATOR_CHECK)
	$(CHECK_PYTHON) scripts/scan_sim.py $(TILE_FINAL) --top sorter_tile --rail on --out $(CHECKS_BUILD)/scan/tile_on
	$(CHECK_PYTHON) scripts/scan_sim.py $(TILE_FINAL) --top sorter_tile --rail off --out $(CHECKS_BUILD)/scan/tile_off
	$(CHECK_PYTHON) scripts/scan_sim.py $(TOP_FINAL) $(TILE_FINAL) --top muon_sorter --rail on --out $(CHECKS_BUILD)/scan/top_on
	$(CHECK_PYTHON) scripts/scan_sim.py $(TOP_FINAL) $(TILE_FINAL) --top muon_sorter --rail off --out $(CHECKS_BUILD)/scan/top_off

# TILE BENCH ON THE NETLIST
# Sign-off runs the tile's own bench at RTL alone, so it runs here on the final tile netlist, four-state.
TILE_BENCH_NETLIST_RUNS = --run +seed=1 --run +seed=2

checks.tile_bench:
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	$(CHECK_PYTHON) scripts/netlist_bench.py --netlist $(TILE_FINAL) $(TILE_BENCH_NETLIST_RUNS) \
	  --simulator '$(four_state_sim)' --out $(CHECKS_BUILD)/tile_bench

# HAND-OFF VIEWS
# Each level's LEF and Liberty against its final netlist and DEF, and the corners' clock-to-output in order.
checks.views:
	$(CHECK_PYTHON) scripts/view_check.py --block sorter_tile --lef $(TILE_LEF) \
	  --lib build/sorter_tile/views/sorter_tile_CORNER.lib --netlist $(TILE_FINAL) --def $(TILE_FINAL_DEF) \
	  --config signoff/sorter_tile.toml
	$(CHECK_PYTHON) scripts/view_check.py --block muon_sorter --lef build/muon_sorter/views/muon_sorter.lef \
	  --lib build/muon_sorter/views/muon_sorter_CORNER.lib --netlist $(TOP_FINAL) --def $(TOP_FINAL_DEF) \
	  --config signoff/muon_sorter.toml

# FOUR-STATE NETLIST SIMULATION
checks.four_state: checks.four_state.power_on
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	$(CHECK_PYTHON) scripts/four_state.py --top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL) \
	  --tile-supplies $(TILE_SUPPLIES) --test $(FOUR_STATE_TEST) --crossings $(FOUR_STATE_CROSSINGS) \
	  --bench $(FOUR_STATE_BENCH) --simulator '$(four_state_sim)' --out $(CHECKS_BUILD)/four_state

# The region is powered up at the first write of 0 to DISP_OFF, with its registers unknown, and released under
# traffic by the clamps test.
checks.four_state.power_on:
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	$(CHECK_PYTHON) scripts/four_state.py --top-netlist $(TOP_FINAL) --tile-netlist $(TILE_FINAL) \
	  --tile-supplies $(TILE_SUPPLIES) --test clamps --power-on \
	  --bench $(FOUR_STATE_BENCH) --simulator '$(four_state_sim)' --out $(CHECKS_BUILD)/four_state_power_on

# BAD INPUTS
# Each check must fail on its bad input, and for the reason that the input was made for.
define expect_failure
	@echo "== $(1) on a bad input"
	@mkdir -p $(CHECKS_BUILD)/bad
	@$(2) > $(CHECKS_BUILD)/bad/$(1).log 2>&1; result=$$?; cat $(CHECKS_BUILD)/bad/$(1).log; \
	if [ $$result -ne 1 ]; then echo "expected exit 1, got $$result"; exit 1; fi; \
	grep -qE '$(3)' $(CHECKS_BUILD)/bad/$(1).log || { echo "the failure does not show: $(3)"; exit 1; }; \
	echo "PASS: $(1) fails on its bad input"
endef

checks.bad.clamp:
	$(call expect_failure,clamp,$(CHECK_PYTHON) scripts/clamp_check.py tests/cases/bad_clamp.v,^unclamped: region_key\[1\] reaches list_mux1)

checks.bad.floorplan:
	$(call expect_failure,floorplan,$(CHECK_PYTHON) scripts/floorplan_check.py tests/cases/bad_pin_side.def --level sorter_tile --settings flow/sorter_tile/setup.tcl,^FAIL pin sides .*cand_valid\[0\] on south)

checks.bad.slvt:
	$(call expect_failure,slvt,$(CHECK_PYTHON) scripts/slvt_share.py --tile tests/cases/bad_slvt.v --top tests/cases/bad_slvt.v,^FAIL: SLVT share)

checks.bad.ir:
	$(call expect_failure,ir,$(CHECK_PYTHON) scripts/ir_scaled.py --tile tests/cases/bad_ir_tile.json --top tests/cases/bad_ir_top.json --tile-power tests/cases/ir_tile_power.tsv,^FAIL: VDD over)

checks.bad.ir_map:
	$(call expect_failure,ir_map,$(CHECK_PYTHON) scripts/ir_map.py drop tests/cases/bad_ir_voltage.csv tests/cases/ir_map_current.csv --def tests/cases/ir_map_block.def --supply 0.7 --run bad-input --out $(CHECKS_BUILD)/bad/ir_map.png,^error: .*bad_ir_voltage.csv: the header .*\(no Voltage column\))

checks.bad.scan:
	@$(SCAN_SIMULATOR_CHECK)
	$(call expect_failure,scan,$(CHECK_PYTHON) scripts/scan_sim.py tests/cases/bad_chain.v --top sorter_tile --rail on --out $(CHECKS_BUILD)/bad/scan,^FAIL: 1 of 3 chains wrong: scan_in\[1\])

# The tile must elaborate as written, and stop at the matrix's guard when the package asks for a pair count
# that is not built. The package copy goes to build/ so that the sources stay as committed.
PAIR_UNITS_UNBUILT = 18
PAIR_UNITS_BUILD = $(CHECKS_BUILD)/pair_units
TILE_ELABORATION = $(filter-out rtl/common/sorter_pkg.sv,$(RTL_sorter_tile)) tb/models/ICGx1_ASAP7_75t_R.sv

checks.bad.pair_units:
	@test -n '$(call elaborate,top,out,sources)' || { echo "tools/tools.mk defines no elaborate"; exit 1; }
	@rm -rf $(PAIR_UNITS_BUILD) && mkdir -p $(PAIR_UNITS_BUILD)
	@echo "== sorter_tile elaboration as committed"
	@$(call elaborate,sorter_tile,$(PAIR_UNITS_BUILD)/sorter_tile.v,rtl/common/sorter_pkg.sv $(TILE_ELABORATION)) \
	  > $(PAIR_UNITS_BUILD)/built.log 2>&1 || { cat $(PAIR_UNITS_BUILD)/built.log; echo "FAIL: sorter_tile does not elaborate"; exit 1; }
	@test -s $(PAIR_UNITS_BUILD)/sorter_tile.v || { echo "FAIL: elaboration wrote no design"; exit 1; }
	@echo "PASS: sorter_tile elaborates"
	@$(CHECK_PYTHON) scripts/package_copy.py rtl/common/sorter_pkg.sv $(PAIR_UNITS_BUILD)/sorter_pkg.sv \
	  PAIR_UNITS=$(PAIR_UNITS_UNBUILT)
	$(call expect_failure,pair_units,$(call elaborate,sorter_tile,$(PAIR_UNITS_BUILD)/unbuilt.v,$(PAIR_UNITS_BUILD)/sorter_pkg.sv $(TILE_ELABORATION)),cancel_matrix: PAIR_UNITS = $(PAIR_UNITS_UNBUILT) is not built)

# The bad input is made from the final tile netlist, so one clamp gate lets an unknown region output through.
# A short run is enough to see it reach the displaced list.
checks.bad.four_state:
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) tests/cases/bad_four_state.py $(TILE_FINAL) $(CHECKS_BUILD)/bad/sorter_tile_open_clamp.v
	$(call expect_failure,four_state,$(CHECK_PYTHON) scripts/four_state.py --top-netlist $(TOP_FINAL) \
	  --tile-netlist $(CHECKS_BUILD)/bad/sorter_tile_open_clamp.v --test $(FOUR_STATE_TEST) --crossings 20 \
	  --simulator '$(four_state_sim)' --out $(CHECKS_BUILD)/bad/four_state,^  UNKNOWN [0-9]+ bench\.dut\.(tx_disp_|u_tile[0-7]\.list_key))

# A region register that never leaves its power-on state passes the clamped run and must fail the power-on run.
checks.bad.four_state.power_on:
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) tests/cases/bad_four_state.py $(TILE_FINAL) $(CHECKS_BUILD)/bad/sorter_tile_held_register.v register
	$(call expect_failure,four_state_power_on,$(CHECK_PYTHON) scripts/four_state.py --top-netlist $(TOP_FINAL) \
	  --tile-netlist $(CHECKS_BUILD)/bad/sorter_tile_held_register.v --test clamps --power-on \
	  --simulator '$(four_state_sim)' --out $(CHECKS_BUILD)/bad/four_state_power_on,^  UNKNOWN [0-9]+ bench\.dut\.tx_disp_valid)

# The held region register of the power-on case must fail the tile bench too, at its first open displaced list.
checks.bad.tile_bench:
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	@mkdir -p $(CHECKS_BUILD)/bad
	$(CHECK_PYTHON) tests/cases/bad_four_state.py $(TILE_FINAL) $(CHECKS_BUILD)/bad/sorter_tile_held_register.v register
	$(call expect_failure,tile_bench,$(CHECK_PYTHON) scripts/netlist_bench.py \
	  --netlist $(CHECKS_BUILD)/bad/sorter_tile_held_register.v --run +seed=1 --simulator '$(four_state_sim)' \
	  --out $(CHECKS_BUILD)/bad/tile_bench,list_valid expected [0-9]+$(comma) seen X)

checks.bad.bumps:
	$(call expect_failure,bumps,$(call bumps_check,tests/cases/bad_bumps.toml,signoff/muon_sorter.bumps.toml),^FAIL: .* differs from the top floorplan)

checks.bad.views:
	$(call expect_failure,views,$(CHECK_PYTHON) scripts/view_check.py --block bad_view --lef tests/cases/bad_view.lef \
	  --lib tests/cases/bad_view_CORNER.lib --netlist tests/cases/bad_view.v --def tests/cases/bad_view.def \
	  --config tests/cases/bad_view.toml,^FAIL lib/corner_order .*fails at y)

# The spare cases are written by their generator, whole and with one fault each. The whole case must pass, so
# that each bad one fails for its own fault.
SPARE_CASES = $(CHECKS_BUILD)/bad/spares
spare_case_check = $(CHECK_PYTHON) scripts/spare_check.py $(SPARE_CASES)/$(1)/spare_case.def \
  --plan tests/cases/spare_case.tsv --settings tests/cases/spare_case_setup.tcl \
  --netlist $(SPARE_CASES)/$(1)/spare_case.v --supplies $(SPARE_CASES)/$(1)/spare_case_supplies.v

checks.bad.spares:
	@for variant in whole missing_cluster floating_input; do \
	  $(CHECK_PYTHON) tests/cases/spare_case.py $$variant $(SPARE_CASES)/$$variant || exit 1; \
	done
	@$(call spare_case_check,whole) || { echo "FAIL: the whole spare case does not pass"; exit 1; }
	$(call expect_failure,spares_missing_cluster,$(call spare_case_check,missing_cluster),^FAIL reach: .* from the nearest always-on cluster)
	$(call expect_failure,spares_floating_input,$(call spare_case_check,floating_input),^FAIL input: spare_a000_nand21 input B is on no net)

# The bad inputs that need no finished layout run in CI. The four-state one needs both final netlists, which CI
# does not build, so it runs with checks.bad.
checks.bad.cases: checks.bad.clamp checks.bad.floorplan checks.bad.slvt checks.bad.ir checks.bad.ir_map checks.bad.scan \
  checks.bad.pair_units checks.bad.views checks.bad.bumps checks.bad.spares

checks.bad: checks.bad.cases checks.bad.four_state checks.bad.four_state.power_on checks.bad.tile_bench

# SPARE CELLS
# The top has no region clusters, so its spares are held to VDD by the DEF alone and need no supply netlist.
checks.spares:
	$(CHECK_PYTHON) scripts/spare_check.py $(TILE_FINAL_DEF) --plan flow/sorter_tile/spares.tsv \
	  --settings flow/sorter_tile/setup.tcl --netlist $(TILE_FINAL) --supplies $(TILE_SUPPLIES)
	$(CHECK_PYTHON) scripts/spare_check.py $(TOP_FINAL_DEF) --plan flow/muon_sorter/spares.tsv \
	  --settings flow/muon_sorter/setup.tcl --netlist $(TOP_FINAL) --lef $(TILE_LEF)

# SPARE TRIAL
# Release 1.2's longest path is rebuilt in memory on the top's final database, which stays as it is. Each pair
# names a buffer master and its spacing in um. SPARE_TRIAL_MODE=spares connects the database's own spine
# spares instead of placing new cells, with spine buffers at most SPARE_TRIAL_SPACING um apart.
SPARE_TRIAL_DB ?= build/muon_sorter/db/6_final.odb
SPARE_TRIAL_MODE ?= new
SPARE_TRIAL_PAIRS ?= BUFx12f_ASAP7_75t_R:100
SPARE_TRIAL_SPACING ?= 100
SPARE_TRIAL_BUILD ?= build/spare_trial
SPARE_TRIAL_RUNS = $(if $(filter spares,$(SPARE_TRIAL_MODE)),spares:$(SPARE_TRIAL_SPACING),$(SPARE_TRIAL_PAIRS))

spare.trial:
	@test -s $(SPARE_TRIAL_DB) || { echo "no $(SPARE_TRIAL_DB)"; exit 1; }
	@mkdir -p $(SPARE_TRIAL_BUILD) && rm -f $(SPARE_TRIAL_BUILD)/results.txt
	@for pair in $(SPARE_TRIAL_RUNS); do \
	  buffer=$${pair%:*}; spacing=$${pair#*:}; \
	  dir=$(SPARE_TRIAL_BUILD)/$(SPARE_TRIAL_MODE)_$${buffer%%_*}_$$spacing; \
	  echo "== spare trial $(SPARE_TRIAL_MODE) $$buffer $$spacing um"; \
	  FLOW_BLOCK=muon_sorter FLOW_BUILD=$(SPARE_TRIAL_BUILD) FLOW_SDC=$(SDC_muon_sorter) FLOW_HOME=$(FLOW_HOME) \
	    TILE_VIEWS=$(TILE_VIEWS) SPARE_TRIAL_DB=$(SPARE_TRIAL_DB) SPARE_TRIAL_DIR=$$dir \
	    SPARE_TRIAL_MODE=$(SPARE_TRIAL_MODE) SPARE_TRIAL_BUFFER=$$buffer SPARE_TRIAL_SPACING=$$spacing \
	    $(call pnr_run,scripts/spare_trial.tcl,$$dir.log) || exit 1; \
	  test -s $$dir/result.txt || { echo "no result in $$dir"; exit 1; }; \
	  cat $$dir/result.txt | tee -a $(SPARE_TRIAL_BUILD)/results.txt; \
	done

# SIGN-OFF SCRIPTS OF THE FINISHED LAYOUT
checks.final: checks.bumps checks.clamp.final checks.floorplan.final checks.slvt checks.views checks.flat_timing checks.ir checks.scan \
  checks.four_state checks.tile_bench checks.spares

# CI
# The steps run side by side, each in a make of its own with its own log. A step that reads the tile's synthesis
# or placement waits for sorter_tile.place and is not run if that failed, so that no two makes build one stage.
# Every step is counted, and a step that was not run counts as failed.
CI_STEPS = \
  tools.present \
  ci.bench.sorter_tile \
  ci.bench.muon_sorter \
  bench \
  bench.request \
  proof.release_count \
  model.check \
  sorter_tile.place \
  sorter_tile.equivalence \
  ci.early.sorter_tile \
  ci.early.muon_sorter \
  checks.clamp \
  checks.floorplan \
  checks.bad.cases
CI_AFTER_PLACE = sorter_tile.equivalence ci.early.sorter_tile ci.early.muon_sorter checks.clamp checks.floorplan
CI_LOGS = $(CHECKS_BUILD)/ci

# Sign-off cores by step. With the layout's 4 threads, the runs that overlap take about 13 cores. The top's bench
# takes most of them, because its mutants are the longest step.
CI_BENCH_JOBS_sorter_tile ?= 2
CI_BENCH_JOBS_muon_sorter ?= 5
CI_EARLY_JOBS ?= 2

tools.present:
	@test -n '$(TOOL_COMMANDS)' || { echo "tools/tools.mk names no tool commands (TOOL_COMMANDS)"; exit 1; }
	@missing=0; for tool in $(TOOL_COMMANDS) signoff openroad sta iverilog vvp python3 yosys; do \
	  if command -v $$tool > /dev/null; then echo "found $$tool"; else echo "missing $$tool"; missing=1; fi; \
	done; exit $$missing

# The RTL is frozen, so coverage runs with the bench and its mutants.
ci.bench.%:
	signoff run signoff/$*.toml -j $(CI_BENCH_JOBS_$*) --only lock,design,bench,coverage,mutants --out build/signoff/$*.ci

ci.early.sorter_tile: sorter_tile.place
	signoff run signoff/sorter_tile.toml -j $(CI_EARLY_JOBS) --early $(TILE_PLACED_DEF) --out build/signoff/sorter_tile.early

ci.early.muon_sorter: muon_sorter.synth
	signoff run signoff/muon_sorter.toml -j $(CI_EARLY_JOBS) --early $(TOP_SYNTH) --out build/signoff/muon_sorter.early

$(addprefix ci.step.,$(CI_AFTER_PLACE)): ci.step.sorter_tile.place

$(addprefix ci.step.,$(CI_STEPS)): ci.step.%:
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); status=0; \
	for need in $(^:ci.step.%=%); do \
	  if [ "$$(cat $(CI_LOGS)/$$need.status 2>/dev/null)" != 0 ]; then \
	    echo "not run: $$need failed" > $(CI_LOGS)/$*.log; status=1; \
	  fi; \
	done; \
	if [ $$status -eq 0 ]; then \
	  $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $* > $(CI_LOGS)/$*.log 2>&1 || status=1; \
	fi; \
	echo $$status > $(CI_LOGS)/$*.status; \
	echo "== $*"; \
	if [ $$status -eq 0 ]; then \
	  echo "   passed in $$(($$(date +%s) - start)) s"; \
	else \
	  tail -25 $(CI_LOGS)/$*.log; echo "   FAILED in $$(($$(date +%s) - start)) s"; \
	fi

ci:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) -k -j $(words $(CI_STEPS)) --output-sync=target \
	  $(addprefix ci.step.,$(CI_STEPS)); \
	passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); failures="$$failures $$step"; \
	  fi; \
	done; \
	if [ -n "$$failures" ]; then echo "failed:$$failures"; fi; \
	echo "CI took $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: report.cells checks.bumps checks.clamp checks.clamp.final checks.floorplan checks.floorplan.final checks.floorplan.top checks.slvt \
  checks.flat_timing checks.ir checks.scan checks.four_state checks.four_state.power_on checks.bad checks.bad.clamp checks.bad.floorplan \
  checks.bad.slvt checks.bad.ir checks.bad.ir_map checks.bad.scan checks.bad.four_state checks.bad.four_state.power_on checks.bad.pair_units \
  checks.bad.tile_bench checks.tile_bench checks.bad.views checks.bad.bumps checks.views checks.bad.cases checks.final checks.spares checks.bad.spares spare.trial tools.present ci $(addprefix ci.step.,$(CI_STEPS))
