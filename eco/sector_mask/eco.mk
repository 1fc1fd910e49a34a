# RELEASE 1.2: SECTOR MASKS AS A FUNCTIONAL ECO ON THE RELEASED TOP
# Release 1.1's sources stay as they are. The patches in eco/sector_mask/ are applied to a copy of rtl/,
# tb/ and model/ under build/, the patched top is synthesized, and eco/sector_mask/eco.tcl lays the changed
# cones into release 1.1's final top database.
ECO_DIR = eco/sector_mask
ECO_WORK = build/eco/sector_mask
ECO_SRC = $(ECO_WORK)/src
ECO_BUILD = build/muon_sorter_eco
ECO_PATCHES = $(sort $(wildcard $(ECO_DIR)/*.patch))
ECO_BASE_FILES = $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.f tb/*.mk tb/models/*.sv model/*.py))

# PATCHED COPY
$(ECO_WORK)/keys/src: FORCE
	$(call stage_key,$@,$(ECO_BASE_FILES) $(ECO_PATCHES),src)
$(ECO_SRC)/PATCHED: $(ECO_WORK)/keys/src
	@echo "== sector mask: patched copy"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb model $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@ls $(ECO_PATCHES) > $@

ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_COMMON) $(sort $(patsubst %,rtl/tile/%,$(notdir $(wildcard rtl/tile/*.sv)))) \
  $(sort $(patsubst %,rtl/top/%,$(notdir $(wildcard rtl/top/*.sv)))))

# SYNTHESIS OF THE PATCHED TOP
# The same script, constraints and tile views as release 1.1's top.
$(ECO_BUILD)/keys/synth: $(ECO_SRC)/PATCHED $(TILE_FILES) FORCE
	$(call stage_key,$@,tools/synth.tcl $(ECO_RTL) $(SDC_muon_sorter) $(TILE_FILES),threads=$(SYNTH_THREADS))
$(ECO_BUILD)/synth/muon_sorter.v: $(ECO_BUILD)/keys/synth
	@echo "== sector mask: synthesis of the patched top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); TILE_VIEWS=$(TILE_VIEWS) $(call synth_run,muon_sorter,$(@D),$(SDC_muon_sorter),$(ECO_RTL)); \
	  echo "   $$(($$(date +%s) - start)) s"; grep -h '^threshold share' $(@D)/synth.log

eco.src: $(ECO_SRC)/PATCHED
eco.synth: $(ECO_BUILD)/synth/muon_sorter.v
.PHONY: eco.src eco.synth
-include eco/sector_mask/bench.mk

# ECO ON THE RELEASED TOP DATABASE
ECO_START = build/muon_sorter/db/6_final.odb
ECO_START_DEF = build/muon_sorter/final/muon_sorter.def
ECO_ENV = FLOW_BLOCK=muon_sorter FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(SDC_muon_sorter) FLOW_HOME=$(FLOW_HOME) \
  TILE_VIEWS=$(TILE_VIEWS) ECO_START=$(ECO_START) ECO_PATCH=$(ECO_BUILD)/eco/patch.tcl

$(ECO_BUILD)/keys/patch: $(ECO_BUILD)/synth/muon_sorter.v $(ECO_START_DEF) FORCE
	$(call stage_key,$@,$(ECO_BUILD)/synth/muon_sorter.v $(ECO_START_DEF) $(ECO_DIR)/eco_patch.py scripts/netlist.py,patch)
$(ECO_BUILD)/eco/patch.tcl: $(ECO_BUILD)/keys/patch
	@echo "== sector mask: patch from the synthesized cones"
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) $(ECO_DIR)/eco_patch.py $(ECO_BUILD)/synth/muon_sorter.v $(ECO_START_DEF) \
	  $(TILE_VIEWS)/sorter_tile.lef $@.tmp $(@D)/patch.rpt && mv $@.tmp $@

$(ECO_BUILD)/keys/final: $(ECO_BUILD)/eco/patch.tcl $(ECO_START) FORCE
	$(call stage_key,$@,$(ECO_BUILD)/keys/patch $(ECO_START) $(ECO_DIR)/eco.tcl $(muon_sorter_SCRIPTS),threads=$(PNR_THREADS))
$(ECO_BUILD)/db/6_final.odb: $(ECO_BUILD)/keys/final
	@echo "== sector mask: ECO on the released top"
	@mkdir -p $(ECO_BUILD)/db $(ECO_BUILD)/logs $(ECO_BUILD)/reports $(ECO_BUILD)/final
	@rm -f $@
	@start=$$(date +%s); $(ECO_ENV) $(call pnr_run,$(ECO_DIR)/eco.tcl,$(ECO_BUILD)/logs/eco.log); \
	  echo "   $$(($$(date +%s) - start)) s"; grep -h '^eco:' $(ECO_BUILD)/logs/eco.log
	@test -s $@
	@echo "== sector mask: GDS"
	@MACRO_GDS=$(abspath $(TILE_GDS)) MACRO_LEF=$(abspath $(TILE_VIEWS)/sorter_tile.lef) \
	  $(PYTHON_EXE) flow/common/stream_gds.py $(ECO_BUILD)/final/muon_sorter.def $(ECO_BUILD)/final/muon_sorter.gds \
	  > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }

$(ECO_BUILD)/keys/views: $(ECO_BUILD)/db/6_final.odb FORCE
	$(call stage_key,$@,$(ECO_BUILD)/keys/final $(muon_sorter_SCRIPTS) flow/muon_sorter/views.tcl)
$(ECO_BUILD)/views/muon_sorter_FF.lib: $(ECO_BUILD)/keys/views
	@mkdir -p $(@D)
	@for corner in SS TT FF; do \
	  echo "== sector mask: views $$corner"; \
	  $(ECO_ENV) FLOW_CORNER=$$corner $(call pnr_run,flow/muon_sorter/views.tcl,$(ECO_BUILD)/logs/7_views_$$corner.log) || exit 1; \
	done

eco.patch: $(ECO_BUILD)/eco/patch.tcl
eco.final: $(ECO_BUILD)/db/6_final.odb
eco.views: $(ECO_BUILD)/views/muon_sorter_FF.lib
.PHONY: eco.patch eco.final eco.views

# PROJECT CHECKS ON THE ECO DATABASE
# The release's checks, pointed at the ECO's netlist, DEF, views and sign-off run. The tile's files are
# release 1.1's.
ECO_CHECKS_BUILD = build/checks_eco
ECO_CHECK_FILES = TOP_FINAL=$(ECO_BUILD)/final/muon_sorter.v TOP_FINAL_DEF=$(ECO_BUILD)/final/muon_sorter.def \
  TOP_SPEF_DIR=build/signoff/muon_sorter_eco/parasitics CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
  FOUR_STATE_BENCH=$(ECO_SRC)/tb/muon_sorter_tb.sv

eco.checks.views: $(ECO_BUILD)/views/muon_sorter_FF.lib
	$(CHECK_PYTHON) scripts/view_check.py --block muon_sorter --lef $(ECO_BUILD)/views/muon_sorter.lef \
	  --lib $(ECO_BUILD)/views/muon_sorter_CORNER.lib --netlist $(ECO_BUILD)/final/muon_sorter.v \
	  --def $(ECO_BUILD)/final/muon_sorter.def --config signoff/muon_sorter_eco.toml

eco.checks.ir:
	$(CHECK_PYTHON) scripts/ir_scaled.py --top build/signoff/muon_sorter_eco/report.json

eco.checks: $(ECO_SRC)/PATCHED
	@status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_FILES) checks.floorplan.final checks.slvt checks.flat_timing \
	  checks.scan checks.four_state || status=1; \
	$(MAKE) --no-print-directory eco.checks.views || status=1; \
	$(MAKE) --no-print-directory eco.checks.ir || status=1; \
	if [ $$status -eq 0 ]; then echo "PASS: the project's checks on the ECO database"; \
	else echo "FAIL: the project's checks on the ECO database"; fi; exit $$status

.PHONY: eco.checks eco.checks.views eco.checks.ir

# WHOLE ECO RUN
# Starts from the build that make signoff leaves: release 1.1's top database and the tile's own sign-off
# run. The ECO, its views and GDS, its sign-off and the project's checks on it.
signoff.eco:
	@status=0; \
	$(MAKE) --no-print-directory eco.final eco.views handoff.eco || status=1; \
	signoff run signoff/muon_sorter_eco.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k eco.checks || status=1; \
	exit $$status

.PHONY: signoff.eco

# HAND-OFF VIEWS OF RELEASE 1.2
# The top's views from the ECO's database, as make handoff writes release 1.1's; the tile's are release 1.1's.
ECO_HANDOFF = $(HANDOFF)/muon_sorter_eco
$(ECO_BUILD)/keys/handoff: $(ECO_BUILD)/db/6_final.odb FORCE
	$(call stage_key,$@,$(ECO_BUILD)/keys/final $(muon_sorter_SCRIPTS) scripts/handoff.tcl $(SDC_muon_sorter),$(HANDOFF_MODES))
$(ECO_BUILD)/handoff/muon_sorter_supplies.v: $(ECO_BUILD)/keys/handoff
	@rm -rf $(@D) && mkdir -p $(@D)
	@for mode in $(HANDOFF_MODES); do \
	  echo "== sector mask: hand-off constraints $$mode"; \
	  $(ECO_ENV) HANDOFF_MODE=$$mode HANDOFF_DIR=$(@D) \
	    $(call pnr_run,scripts/handoff.tcl,$(ECO_BUILD)/logs/8_handoff_$$mode.log) || exit 1; \
	  test -s $(@D)/muon_sorter_$$mode.sdc || { echo "no muon_sorter_$$mode.sdc written"; exit 1; }; \
	done
	@test -s $@

handoff.eco: $(ECO_BUILD)/handoff/muon_sorter_supplies.v eco.views
	@echo "== sector mask: hand-off"
	@rm -rf $(ECO_HANDOFF) && mkdir -p $(ECO_HANDOFF)
	cp $(ECO_BUILD)/final/muon_sorter.gds $(ECO_BUILD)/final/muon_sorter.def $(ECO_BUILD)/final/muon_sorter.v \
	  $(ECO_BUILD)/final/muon_sorter.spef $(ECO_BUILD)/views/muon_sorter.lef \
	  $(foreach corner,SS TT FF,$(ECO_BUILD)/views/muon_sorter_$(corner).lib) \
	  $(ECO_BUILD)/handoff/muon_sorter_supplies.v $(foreach mode,$(HANDOFF_MODES),$(ECO_BUILD)/handoff/muon_sorter_$(mode).sdc) \
	  $(ECO_HANDOFF)/
	@for file in $(HANDOFF_UPF_muon_sorter); do sed 's#^\(\s*load_upf\s\+\)upf/#\1#' $$file > $(ECO_HANDOFF)/$$(basename $$file); done
	@git describe --always --dirty --abbrev=12 > $(ECO_HANDOFF)/COMMIT
	@cd $(ECO_HANDOFF) && sha256sum -- * > ../muon_sorter_eco.sha256 && mv ../muon_sorter_eco.sha256 MANIFEST.sha256
	@echo "   $$(wc -l < $(ECO_HANDOFF)/MANIFEST.sha256) files in $(ECO_HANDOFF), from $$(cat $(ECO_HANDOFF)/COMMIT)"

handoff: handoff.eco
.PHONY: handoff.eco

# PICTURES
# Tile 4's candidate band and the spine, with the new cells marked, for the documents.
ECO_BAND_AREA = 326,0,432,14
ECO_SPINE_AREA = 0,85,432,175
eco.pictures: $(ECO_BUILD)/db/6_final.odb
	@mkdir -p doc/images $(ECO_BUILD)/pictures
	$(CHECK_PYTHON) $(ECO_DIR)/new_cells.py $(ECO_START_DEF) $(ECO_BUILD)/final/muon_sorter.def $(ECO_BUILD)/pictures/new_cells.txt
	klayout -zz -r $(ECO_DIR)/picture.py -rd gds=$(ECO_BUILD)/final/muon_sorter.gds \
	  -rd layout_def=$(ECO_BUILD)/final/muon_sorter.def -rd cells=$(ECO_BUILD)/pictures/new_cells.txt \
	  -rd band=$(ECO_BAND_AREA) -rd spine=$(ECO_SPINE_AREA) -rd tile_lef_path=$(TILE_VIEWS)/sorter_tile.lef \
	  -rd out=doc/images/eco > $(ECO_BUILD)/pictures/klayout.log 2>&1 || { cat $(ECO_BUILD)/pictures/klayout.log; exit 1; }
	@test -s doc/images/eco_band.png && test -s doc/images/eco_spine.png

.PHONY: eco.pictures
-include eco/sector_mask/netlist.mk
