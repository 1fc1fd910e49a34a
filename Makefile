BLOCK ?= sorter_tile
SIGNOFF_MODE ?= func
export SIGNOFF_MODE

include tools/tools.mk

# The GDS is streamed by a Python that has KLayout's module. The machine names one; python3 serves where it has it.
PYTHON_EXE ?= python3

# SOURCES BY LEVEL
RTL_COMMON = rtl/common/sorter_pkg.sv $(filter-out rtl/common/sorter_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_sorter_tile = $(RTL_COMMON) $(sort $(wildcard rtl/tile/*.sv))
SDC_sorter_tile ?= constraints/sorter_tile.sdc
FLOW_COMMON = $(sort $(wildcard flow/common/*))

# Each stage keeps a key file that holds the hashes of its inputs and of the stage before it. The key is
# rewritten only when its content changes, so a stage reruns when an input's content changes, not its date.
# Every make hashes into its own temporary file, because CI's steps run side by side and check the same keys.
define stage_key
	@mkdir -p $(dir $(1))
	@new=$$(mktemp $(1).XXXXXX) && { sha256sum $(2) && echo '$(3)'; } > $$new \
	  && { cmp -s $$new $(1) || mv $$new $(1); }; status=$$?; rm -f $$new; exit $$status
endef

# LAYOUT LEVEL
# $(1) is the block. A level adds its own sources and SDC above, and calls this from its own .mk file.
# $(1)_BLOCK_VIEWS names the views of hardened blocks that the level places, which join its floorplan's key.
define layout_level
$(1)_BUILD = build/$(1)
$(1)_SCRIPTS = $$(FLOW_COMMON) flow/$(1)/setup.tcl
$(1)_ENV = FLOW_BLOCK=$(1) FLOW_BUILD=$$($(1)_BUILD) FLOW_SDC=$$(SDC_$(1)) FLOW_HOME=$$(FLOW_HOME)

$$($(1)_BUILD)/keys/synth: FORCE
	$$(call stage_key,$$@,tools/synth.tcl $$(RTL_$(1)) $$(SDC_$(1)),threads=$$(SYNTH_THREADS))
$$($(1)_BUILD)/synth/$(1).v: $$($(1)_BUILD)/keys/synth
	@echo "== $(1) synthesis"
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@start=$$$$(date +%s); $$(call synth_run,$(1),$$(@D),$$(SDC_$(1)),$$(RTL_$(1))); \
	  echo "   $$$$(($$$$(date +%s) - start)) s"; grep -h '^threshold share' $$(@D)/synth.log
	@cp $$(SDC_$(1)) $$(@D)/$(1).sdc

$$($(1)_BUILD)/keys/floorplan: $$($(1)_BUILD)/synth/$(1).v FORCE
	$$(call stage_key,$$@,$$< $$($(1)_SCRIPTS) flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $$(SDC_$(1)) $$($(1)_BLOCK_VIEWS),threads=$$(PNR_THREADS))
$$($(1)_BUILD)/db/2_floorplan.odb: $$($(1)_BUILD)/keys/floorplan
	$$(call layout_stage,$(1),floorplan,2_floorplan)

$$($(1)_BUILD)/keys/place: $$($(1)_BUILD)/db/2_floorplan.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/keys/floorplan $$($(1)_SCRIPTS) flow/$(1)/place.tcl)
$$($(1)_BUILD)/db/3_place.odb: $$($(1)_BUILD)/keys/place
	$$(call layout_stage,$(1),place,3_place)

$$($(1)_BUILD)/keys/cts: $$($(1)_BUILD)/db/3_place.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/keys/place $$($(1)_SCRIPTS) flow/$(1)/cts.tcl)
$$($(1)_BUILD)/db/4_cts.odb: $$($(1)_BUILD)/keys/cts
	$$(call layout_stage,$(1),cts,4_cts)

$$($(1)_BUILD)/keys/route: $$($(1)_BUILD)/db/4_cts.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/keys/cts $$($(1)_SCRIPTS) flow/$(1)/route.tcl)
$$($(1)_BUILD)/db/5_route.odb: $$($(1)_BUILD)/keys/route
	$$(call layout_stage,$(1),route,5_route)

$$($(1)_BUILD)/keys/final: $$($(1)_BUILD)/db/5_route.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/keys/route $$($(1)_SCRIPTS) flow/$(1)/finish.tcl)
$$($(1)_BUILD)/db/6_final.odb: $$($(1)_BUILD)/keys/final
	$$(call layout_stage,$(1),finish,6_final)
	@echo "== $(1) GDS"
	@$$(PYTHON_EXE) flow/common/stream_gds.py $$($(1)_BUILD)/final/$(1).def $$($(1)_BUILD)/final/$(1).gds \
	  > $$($(1)_BUILD)/logs/gds.log 2>&1 || { tail -20 $$($(1)_BUILD)/logs/gds.log; exit 1; }

$$($(1)_BUILD)/keys/views: $$($(1)_BUILD)/db/6_final.odb FORCE
	$$(call stage_key,$$@,$$($(1)_BUILD)/keys/final $$($(1)_SCRIPTS) flow/$(1)/views.tcl $$(wildcard flow/$(1)/*.py))
$$($(1)_BUILD)/views/$(1)_FF.lib: $$($(1)_BUILD)/keys/views
	@mkdir -p $$(@D)
	@for corner in SS TT FF; do \
	  echo "== $(1) views $$$$corner"; \
	  $$($(1)_ENV) FLOW_CORNER=$$$$corner $$(call pnr_run,flow/$(1)/views.tcl,$$($(1)_BUILD)/logs/7_views_$$$$corner.log) || exit 1; \
	done

$$($(1)_BUILD)/final/$(1).png: $$($(1)_BUILD)/db/6_final.odb flow/common/picture.tcl
	@echo "== $(1) picture"
	@$$($(1)_ENV) QT_QPA_PLATFORM=offscreen openroad -no_splash -exit -log $$($(1)_BUILD)/logs/picture.log \
	  flow/common/picture.tcl > /dev/null 2>&1 || { tail -20 $$($(1)_BUILD)/logs/picture.log; exit 1; }

$(1).synth: $$($(1)_BUILD)/synth/$(1).v
$(1).floorplan: $$($(1)_BUILD)/db/2_floorplan.odb
$(1).place: $$($(1)_BUILD)/db/3_place.odb
$(1).cts: $$($(1)_BUILD)/db/4_cts.odb
$(1).route: $$($(1)_BUILD)/db/5_route.odb
$(1).final: $$($(1)_BUILD)/db/6_final.odb
$(1).views: $$($(1)_BUILD)/views/$(1)_FF.lib
$(1).picture: $$($(1)_BUILD)/final/$(1).png
$(1).clean:
	rm -rf $$($(1)_BUILD)/synth $$($(1)_BUILD)/db $$($(1)_BUILD)/final $$($(1)_BUILD)/views \
	  $$($(1)_BUILD)/keys $$($(1)_BUILD)/logs $$($(1)_BUILD)/reports
.PHONY: $(1).synth $(1).floorplan $(1).place $(1).cts $(1).route $(1).final $(1).views $(1).picture $(1).clean
endef

# $(1) block, $(2) script, $(3) database
define layout_stage
	@echo "== $(1) $(2)"
	@mkdir -p build/$(1)/db build/$(1)/logs build/$(1)/reports build/$(1)/final
	@rm -f build/$(1)/db/$(3).odb
	@start=$$(date +%s); $($(1)_ENV) $(call pnr_run,flow/$(1)/$(2).tcl,build/$(1)/logs/$(3).log); \
	  echo "   $$(($$(date +%s) - start)) s"
	@test -s build/$(1)/db/$(3).odb
endef

$(eval $(call layout_level,sorter_tile))
-include $(sort $(wildcard flow/*.mk))
include tb/bench.mk
include scripts/checks.mk
include scripts/power.mk

# SHORT TARGETS FOR BLOCK
STAGES = synth floorplan place cts route final views picture
$(STAGES): %: $(BLOCK).%
layout: $(BLOCK).final $(BLOCK).views $(BLOCK).picture

.PHONY: $(STAGES) layout FORCE
FORCE:

# HAND-OFF VIEWS
# Each level's GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, DEF, one
# resolved SDC for each mode, UPF and the spare map, with a list of their checksums. The SDC of the source tree
# reads the sign-off helper and SIGNOFF_MODE, so the hand-off gets the constraints as the timer resolved them on the
# final layout, one session a mode. The top's UPF loads the tile's from upf/, so its hand-off copy loads it
# from its own folder, where the tile's UPF is copied too.
HANDOFF = build/handoff
HANDOFF_MODES = func railoff shift

define handoff_level
build/$(1)/keys/handoff: build/$(1)/db/6_final.odb FORCE
	$$(call stage_key,$$@,build/$(1)/keys/final $$($(1)_SCRIPTS) scripts/handoff.tcl $$(SDC_$(1)),$$(HANDOFF_MODES))
build/$(1)/handoff/$(1)_supplies.v: build/$(1)/keys/handoff
	@rm -rf $$(@D) && mkdir -p $$(@D)
	@for mode in $$(HANDOFF_MODES); do \
	  echo "== $(1) hand-off constraints $$$$mode"; \
	  $$($(1)_ENV) HANDOFF_MODE=$$$$mode HANDOFF_DIR=$$(@D) \
	    $$(call pnr_run,scripts/handoff.tcl,build/$(1)/logs/8_handoff_$$$$mode.log) || exit 1; \
	  test -s $$(@D)/$(1)_$$$$mode.sdc || { echo "no $(1)_$$$$mode.sdc written"; exit 1; }; \
	done
	@test -s $$@
	@test -s $$(@D)/$(1)_spares.tsv || { echo "no $(1)_spares.tsv written"; exit 1; }

handoff.$(1): build/$(1)/handoff/$(1)_supplies.v $(1).final $(1).views
	@echo "== $(1) hand-off"
	@rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/final/$(1).gds build/$(1)/final/$(1).def build/$(1)/final/$(1).v build/$(1)/final/$(1).spef \
	  build/$(1)/views/$(1).lef $$(foreach corner,SS TT FF,build/$(1)/views/$(1)_$$(corner).lib) \
	  build/$(1)/handoff/$(1)_supplies.v build/$(1)/handoff/$(1)_spares.tsv \
	  $$(foreach mode,$(HANDOFF_MODES),build/$(1)/handoff/$(1)_$$(mode).sdc) \
	  $(HANDOFF)/$(1)/
	@for file in $$(HANDOFF_UPF_$(1)); do sed 's#^\(\s*load_upf\s\+\)upf/#\1#' $$$$file > $(HANDOFF)/$(1)/$$$$(basename $$$$file); done
	@git describe --always --dirty --abbrev=12 > $(HANDOFF)/$(1)/COMMIT
	@cd $(HANDOFF)/$(1) && sha256sum -- * > ../$(1).sha256 && mv ../$(1).sha256 MANIFEST.sha256
	@echo "   $$$$(wc -l < $(HANDOFF)/$(1)/MANIFEST.sha256) files in $(HANDOFF)/$(1), from $$$$(cat $(HANDOFF)/$(1)/COMMIT)"
.PHONY: handoff.$(1)
endef

HANDOFF_UPF_sorter_tile = upf/sorter_tile.upf
HANDOFF_UPF_muon_sorter = upf/muon_sorter.upf upf/sorter_tile.upf
$(eval $(call handoff_level,sorter_tile))
$(eval $(call handoff_level,muon_sorter))

handoff: handoff.sorter_tile handoff.muon_sorter

# WHOLE RUN
# Every level from its sources to GDS, then sign-off of the tile before the top, then the project's own
# checks. Each part runs even when an earlier one fails, and the target fails if any did. SIGNOFF_FLAGS
# passes options to sign-off, such as --record after a change that moves the figures.
SIGNOFF_FLAGS ?= -j 8
signoff:
	@status=0; \
	$(MAKE) --no-print-directory sorter_tile.final sorter_tile.views sorter_tile.picture || status=1; \
	$(MAKE) --no-print-directory muon_sorter.final muon_sorter.picture || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run signoff/sorter_tile.toml $(SIGNOFF_FLAGS) || status=1; \
	signoff run signoff/muon_sorter.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory -k checks.final || status=1; \
	exit $$status

.PHONY: handoff signoff

# DOCUMENT PICTURES
# The README's picture of the top, drawn from the final layout.
doc.images: muon_sorter.final
	@mkdir -p doc/images
	PICTURE_BLOCK=muon_sorter PICTURE_WIDTH=560 PICTURE_FILE=doc/images/muon_sorter.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit scripts/doc_picture.tcl > build/doc_picture.log 2>&1 || { tail -20 build/doc_picture.log; exit 1; }

# Drop maps of the top's three rails and its bump map, from the ir folder of a sign-off run of the top.
# IR_RUN names that run and its commit, and is written into every picture.
IR_DIR ?= build/signoff/muon_sorter/ir
IR_DEF ?= $(TOP_FINAL_DEF)
IR_PDN ?= build/muon_sorter/pdn
IR_SOURCES ?= signoff/muon_sorter.bumps.toml
IR_RUN ?=
IR_NETS = VDD VSS VDD_DISP
IR_LIMIT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/muon_sorter.limits.toml)

doc.ir_images:
	@test -n '$(IR_RUN)' || { echo "name the sign-off run and its commit, as in IR_RUN='top-40, commit 1234abc'"; exit 1; }
	@test -n '$(IR_LIMIT)' || { echo "signoff/muon_sorter.limits.toml gives no ir_drop_pct"; exit 1; }
	@mkdir -p doc/images
	@for net in $(IR_NETS); do \
	  $(CHECK_PYTHON) scripts/ir_map.py drop $(IR_DIR)/$$net.voltage.csv $(IR_DIR)/$$net.current.csv \
	    --def $(IR_DEF) --lef $(TILE_LEF) --region $(TILE_FINAL_DEF) --bumps $(IR_PDN) --sources $(IR_SOURCES) \
	    --limit $(IR_LIMIT) --run '$(IR_RUN)' --out doc/images/ir_$$net.png || exit 1; \
	done
	$(CHECK_PYTHON) scripts/ir_map.py bumps --def $(IR_DEF) --lef $(TILE_LEF) --region $(TILE_FINAL_DEF) \
	  --bumps $(IR_PDN) --sources $(IR_SOURCES) --run '$(IR_RUN)' --out doc/images/bump_map.png

.PHONY: doc.images doc.ir_images
