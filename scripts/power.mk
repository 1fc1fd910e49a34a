# OPERATIONAL POWER
# The activity stimulus runs on both final netlists in Verilator and writes the SAIF of its window, and the timer
# reads it with each level's parasitics at TT. Every input is a variable, so the same targets run on the build of
# another release, with POWER_OUT set to a folder of its own.
POWER_TOP_NETLIST ?= build/muon_sorter/final/muon_sorter.v
POWER_TILE_NETLIST ?= build/sorter_tile/final/sorter_tile.v
POWER_TOP_SPEF ?= build/signoff/muon_sorter/parasitics/TT.spef
POWER_TILE_SPEF ?= build/signoff/sorter_tile/parasitics/TT.spef
POWER_SDC ?= constraints/muon_sorter.sdc
POWER_OUT ?= build/power/operational
POWER_TIMER ?= sta
POWER_BUILD_JOBS ?= 12
CHECK_PYTHON ?= python3

# Crossings in the window (0 sends every record of the workload file once) and clk cycles between them.
POWER_CROSSINGS ?= 0
POWER_SPACING ?= 27

# Time limits in seconds, for one simulation and for one timer session.
POWER_SIM_LIMIT = 7200
POWER_TIMER_LIMIT = 7200

POWER_SOURCES = tb/activity_tb.sv tb/activity_main.cpp rtl/common/sorter_pkg.sv

# The chip's rx_data port is 5,184 bits wide, above the simulator's default limit for a traced signal.
POWER_TRACE_WIDTH = 8192

# NETLIST SIMULATION
# $(call power_netlist_build,FOLDER,TILE_NETLIST,TOP_NETLIST) builds the stimulus on the two netlists with the
# kit's cell models, and physical cells as empty modules. Tracing stops after each cell model's ports, so the
# SAIF holds every cell pin but none of the models' internal wires, which would double the build.
define power_netlist_build
	@rm -rf $(1)/cells $(1)/verilator && mkdir -p $(1)/cells
	@$(CHECK_PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); import netlist, scan_sim; \
	  folder, netlists = sys.argv[1], sys.argv[2:]; \
	  models = scan_sim.cell_models(folder); \
	  modules = netlist.read_verilog(netlists); macros = netlist.kit_macros(); \
	  masters = {master for module in modules.values() for master, _, _ in module.instances}; \
	  physical = sorted(master for master in masters if master in macros and macros[master].physical); \
	  open(folder + "/physical.v", "w").write("".join("module %s;\nendmodule\n" % master for master in physical)); \
	  print("\n".join(models + [folder + "/physical.v"]))' $(1)/cells $(2) $(3) > $(1)/cells.f \
	  || { echo "FAIL: cell models for $(2) and $(3)"; exit 1; }
	@for model in $$(grep 'asap7sc7p5t_' $(1)/cells.f); do \
	  awk '/^[ \t]*module[ \t]/ { print; ports = 1; next } \
	    ports && !/^[ \t]*(input|output|inout)[ \t]/ { print "/*verilator tracing_off*/"; ports = 0 } \
	    /^[ \t]*endmodule/ { print "/*verilator tracing_on*/" } { print }' $$model > $$model.traced \
	  && mv $$model.traced $$model || exit 1; \
	done
	@echo "== activity stimulus on $(2) and $(3)"
	@start=$$(date +%s); \
	timeout $(POWER_SIM_LIMIT) verilator --cc --exe --build --timing --trace-saif --trace-underscore \
	  --trace-max-width $(POWER_TRACE_WIDTH) --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -Wno-fatal -Wno-lint -Wno-style -j $(POWER_BUILD_JOBS) \
	  --top-module activity_tb -f $(1)/cells.f rtl/common/sorter_pkg.sv $(2) $(3) tb/activity_tb.sv \
	  tb/activity_main.cpp --Mdir $(1)/verilator -o activity_tb > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; echo "FAIL: the stimulus does not build on the netlists"; exit 1; }; \
	echo "   built in $$(($$(date +%s) - start)) s"
endef

# $(call power_stimulus_run,BINARY,LOG,PLUSARGS) passes on a verdict of ACTIVITY PASS alone. Every register starts
# from a random value, as reset would find it.
define power_stimulus_run
	(start=$$(date +%s); \
	timeout $(POWER_SIM_LIMIT) $(1) +verilator+rand+reset+2 +verilator+seed+1 $(3) > $(2) 2>&1; status=$$?; \
	grep -E '^(WINDOW|ACTIVITY|ERROR)' $(2); echo "   ran in $$(($$(date +%s) - start)) s, exit $$status"; \
	test $$status -eq 0 && grep -qx 'ACTIVITY PASS' $(2) && ! grep -q '^ACTIVITY FAIL' $(2))
endef

# STIMULUS AT RTL
# The RTL is the bench's list without the bench, with the clock gate's model. The run checks the strobe counts
# at both spacings and writes its activity, which no power figure uses.
POWER_RTL = $(POWER_OUT)/rtl
POWER_RTL_SOURCES = $(filter-out tb/muon_sorter_tb.sv,$(shell cat tb/muon_sorter_tb.f)) tb/activity_tb.sv

$(POWER_RTL)/verilator/activity_tb: $(POWER_RTL_SOURCES) tb/activity_main.cpp tb/muon_sorter_tb.f
	@mkdir -p $(POWER_RTL)
	verilator --cc --exe --build --timing --trace-saif --trace-underscore --trace-max-width $(POWER_TRACE_WIDTH) \
	  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module activity_tb $(POWER_RTL_SOURCES) \
	  tb/activity_main.cpp --Mdir $(@D) -o activity_tb \
	  > $(POWER_RTL)/build.log 2>&1 || { tail -30 $(POWER_RTL)/build.log; exit 1; }

power.stimulus.rtl: $(POWER_RTL)/verilator/activity_tb
	@for spacing in $(POWER_SPACING) 2; do \
	  echo "== activity stimulus at RTL, a crossing every $$spacing cycles"; \
	  $(call power_stimulus_run,$<,$(POWER_RTL)/stimulus_$$spacing.log,+spacing=$$spacing +saif=$(POWER_RTL)/activity_$$spacing.saif) \
	    || { echo "FAIL: the activity stimulus at RTL"; exit 1; }; \
	done

POWER_BINARY ?= $(POWER_OUT)/verilator/activity_tb
POWER_ACTIVITY = $(POWER_OUT)/activity.saif

$(POWER_BINARY): $(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST) $(POWER_SOURCES)
	$(call power_netlist_build,$(POWER_OUT),$(POWER_TILE_NETLIST),$(POWER_TOP_NETLIST))

$(POWER_ACTIVITY): $(POWER_BINARY)
	@rm -f $@ && mkdir -p $(@D)
	@$(call power_stimulus_run,$(POWER_BINARY),$(POWER_OUT)/stimulus.log,+crossings=$(POWER_CROSSINGS) +spacing=$(POWER_SPACING) +saif=$@) \
	  || { rm -f $@; echo "FAIL: the activity stimulus, see $(POWER_OUT)/stimulus.log"; exit 1; }
	@test -s $@ || { echo "FAIL: no activity written to $@"; exit 1; }

# POWER
# $(call power_timer_run,ACTIVITY,FOLDER) runs the power script, which writes its table into FOLDER.
define power_timer_run
	(mkdir -p $(2); start=$$(date +%s); \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_SDC=$(POWER_SDC) \
	POWER_ACTIVITY=$(1) POWER_WORK=$(2) POWER_REPORT=$(2)/power.txt \
	  timeout $(POWER_TIMER_LIMIT) $(POWER_TIMER) -no_splash -exit scripts/power_operational.tcl > $(2)/timer.log 2>&1; \
	status=$$?; grep -E '^(POWER|FAIL|PASS|Error)' $(2)/timer.log; \
	echo "   timer took $$(($$(date +%s) - start)) s, exit $$status"; \
	test $$status -eq 0 && grep -q '^PASS' $(2)/timer.log)
endef

power.operational: $(POWER_ACTIVITY)
	@command -v $(POWER_TIMER) > /dev/null || { echo "FAIL: $(POWER_TIMER) is not installed"; exit 1; }
	@$(call power_timer_run,$(POWER_ACTIVITY),$(POWER_OUT)/power) \
	  || { echo "FAIL: operational power, see $(POWER_OUT)/power/timer.log"; exit 1; }

# BAD INPUTS
# The stimulus runs on a copy of the tile netlist whose list strobe is tied low, so tile 0 never gives the merge
# unit a prompt list. The power script reads an activity file without one tile, so its pins have no activity.
POWER_BAD = $(POWER_OUT)/bad
POWER_BAD_CROSSINGS = 20

$(POWER_BAD)/sorter_tile_strobe_tied.v: $(POWER_TILE_NETLIST) tests/cases/bad_list_strobe.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/cases/bad_list_strobe.py $< $@

$(POWER_BAD)/verilator/activity_tb: $(POWER_BAD)/sorter_tile_strobe_tied.v $(POWER_TOP_NETLIST) $(POWER_SOURCES)
	$(call power_netlist_build,$(POWER_BAD),$<,$(POWER_TOP_NETLIST))

$(POWER_BAD)/activity_part.saif: $(POWER_ACTIVITY) tests/cases/bad_activity_part.py
	@mkdir -p $(@D)
	$(CHECK_PYTHON) tests/cases/bad_activity_part.py $< $@ u_tile5

power.operational.bad.stimulus: $(POWER_BAD)/verilator/activity_tb
	$(call expect_failure,power_stimulus,$(call power_stimulus_run,$<,$(POWER_BAD)/stimulus.log,+crossings=$(POWER_BAD_CROSSINGS)),^ERROR: 0 prompt list strobes for [0-9]+ crossings)

power.operational.bad.activity: $(POWER_BAD)/activity_part.saif
	$(call expect_failure,power_coverage,$(call power_timer_run,$<,$(POWER_BAD)/power),^FAIL: activity covers)

power.operational.bad: power.operational.bad.stimulus power.operational.bad.activity

.PHONY: power.stimulus.rtl power.operational power.operational.bad power.operational.bad.stimulus power.operational.bad.activity

# POWER BREAKDOWN
# Each level's peak is read from sign-off's own run of it (its database, parasitics, port loads and activity),
# and the operational workload from the timer folder of a finished power.operational run under POWER_OUT, so
# that every group adds up to a figure already reported.
POWER_SIGNOFF ?= build/signoff
POWER_BREAKDOWN = $(POWER_OUT)/breakdown
POWER_PEAK_TIMER ?= openroad

# $(call power_breakdown_run,WORKLOAD,LEVEL,FOLDER,SETTINGS) runs the breakdown script with FOLDER as its work.
define power_breakdown_run
	(mkdir -p $(3); start=$$(date +%s); \
	POWER_WORKLOAD=$(1) POWER_LEVEL=$(2) POWER_WORK=$(3) POWER_REPORT=$(3)/breakdown.txt $(4) \
	  timeout $(POWER_TIMER_LIMIT) $(if $(filter peak,$(1)),$(POWER_PEAK_TIMER) -no_init -threads 1,$(POWER_TIMER)) \
	  -no_splash -exit scripts/power_breakdown.tcl > $(3)/timer.log 2>&1; \
	status=$$?; grep -E '^(BREAKDOWN|FAIL|PASS|Error)|match no group' $(3)/timer.log; \
	echo "   timer took $$(($$(date +%s) - start)) s, exit $$status"; \
	test $$status -eq 0 && grep -q '^PASS' $(3)/timer.log)
endef

power.breakdown.peak.tile:
	@$(call power_breakdown_run,peak,tile,$(POWER_BREAKDOWN)/peak_tile,POWER_SIGNOFF_RUN=$(POWER_SIGNOFF)/sorter_tile) \
	  || { echo "FAIL: the tile's peak breakdown, see $(POWER_BREAKDOWN)/peak_tile/timer.log"; exit 1; }

power.breakdown.peak.top:
	@$(call power_breakdown_run,peak,top,$(POWER_BREAKDOWN)/peak_top,POWER_SIGNOFF_RUN=$(POWER_SIGNOFF)/muon_sorter) \
	  || { echo "FAIL: the top's peak breakdown, see $(POWER_BREAKDOWN)/peak_top/timer.log"; exit 1; }

POWER_BREAKDOWN_OPERATIONAL_SETTINGS = POWER_OPERATIONAL_RUN=$(POWER_OUT)/power \
	POWER_TOP_NETLIST=$(POWER_TOP_NETLIST) POWER_TILE_NETLIST=$(POWER_TILE_NETLIST) \
	POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_SDC=$(POWER_SDC)

power.breakdown.operational:
	@$(call power_breakdown_run,operational,chip,$(POWER_BREAKDOWN)/operational,$(POWER_BREAKDOWN_OPERATIONAL_SETTINGS)) \
	  || { echo "FAIL: the operational breakdown, see $(POWER_BREAKDOWN)/operational/timer.log"; exit 1; }

power.breakdown: power.breakdown.peak.tile power.breakdown.peak.top power.breakdown.operational

# The tile's peak read with group rules that have lost the combinational group, so its cells fall out of the sums.
power.breakdown.bad:
	$(call expect_failure,power_breakdown,$(call power_breakdown_run,peak,tile,$(POWER_BREAKDOWN)/bad,POWER_SIGNOFF_RUN=$(POWER_SIGNOFF)/sorter_tile POWER_GROUPS=tests/cases/bad_power_groups.tcl),^FAIL: the groups add up to)

.PHONY: power.breakdown power.breakdown.peak.tile power.breakdown.peak.top power.breakdown.operational power.breakdown.bad
