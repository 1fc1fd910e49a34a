# PATCHED BENCH ON THE ECO NETLIST
# The ECO's final top netlist with the tile's final netlist, on the kit's cell models, four-state from unknown
# registers. mask_shift is left out because it raises scan_en, which shifts the netlist's scan flops where the RTL
# has no scan path, and masks because it repeats the other mask runs. Every run here keeps scan_en at 0, and the
# wrapper fails a run that moves it.
ECO_FINAL = $(ECO_BUILD)/final/muon_sorter.v
ECO_NETLIST_BUILD = $(ECO_WORK)/netlist_bench
ECO_NETLIST_TESTS = mask_sectors mask_timing registers mask_edges mask_random mask_resets mask_railoff \
  $(filter-out registers,$(BENCH_TESTS))

# $(call eco_netlist_bench,TOP_NETLIST,OUT,TESTS)
eco_netlist_bench = $(CHECK_PYTHON) scripts/netlist_bench.py --netlist $(1) --netlist $(TILE_FINAL) \
  --design muon_sorter --bench $(ECO_SRC)/tb/muon_sorter_tb.sv --top muon_sorter_tb \
  --package $(ECO_SRC)/rtl/common/sorter_pkg.sv --hold scan_en=0 $(addprefix --run +test=,$(3)) \
  --simulator '$(four_state_sim)' --out $(2)

eco.netlist_bench: $(ECO_SRC)/PATCHED
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	$(call eco_netlist_bench,$(ECO_FINAL),$(ECO_NETLIST_BUILD),$(ECO_NETLIST_TESTS))

# BAD INPUT
# A copy of the ECO netlist in which the mask input of the AND gate of sector 16's first candidate (u_tile5
# cand_valid[3]) is tied high. mask_sectors must fail where sector 16 is masked alone, its set 17.
ECO_NETLIST_BAD = $(ECO_WORK)/bad_netlist/muon_sorter.v

eco.netlist_bench.bad: $(ECO_SRC)/PATCHED
	@test -n '$(four_state_sim)' || { echo "tools/tools.mk defines no four_state_sim"; exit 1; }
	@mkdir -p $(dir $(ECO_NETLIST_BAD))
	$(CHECK_PYTHON) tests/cases/bad_eco_mask_gate.py $(ECO_FINAL) $(ECO_NETLIST_BAD) 16
	$(call expect_failure,eco_netlist_bench,$(call eco_netlist_bench,$(ECO_NETLIST_BAD),$(ECO_WORK)/bad_netlist/runs,mask_sectors),prompt list of crossing [0-9]+ \(record [0-9]+$(comma) edge 0 at [0-9]+\) under set 17$$)

.PHONY: eco.netlist_bench eco.netlist_bench.bad
