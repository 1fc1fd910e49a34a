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
	$(call stage_key,$@,tools/synth.tcl $(ECO_SRC)/PATCHED $(ECO_RTL) $(SDC_muon_sorter) $(TILE_FILES),threads=$(SYNTH_THREADS))
$(ECO_BUILD)/synth/muon_sorter.v: $(ECO_BUILD)/keys/synth
	@echo "== sector mask: synthesis of the patched top"
	@rm -rf $(@D) && mkdir -p $(@D)
	@start=$$(date +%s); TILE_VIEWS=$(TILE_VIEWS) $(call synth_run,muon_sorter,$(@D),$(SDC_muon_sorter),$(ECO_RTL)); \
	  echo "   $$(($$(date +%s) - start)) s"; grep -h '^threshold share' $(@D)/synth.log

eco.src: $(ECO_SRC)/PATCHED
eco.synth: $(ECO_BUILD)/synth/muon_sorter.v
.PHONY: eco.src eco.synth
-include eco/sector_mask/bench.mk
