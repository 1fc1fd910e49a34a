# ECO AFTER ROUTING
# Repair on extracted parasitics runs as a stage of its own between routing and the final files.
build/sorter_tile/keys/eco: build/sorter_tile/db/5_route.odb FORCE
	$(call stage_key,$@,build/sorter_tile/keys/route $(sorter_tile_SCRIPTS) flow/sorter_tile/eco.tcl)
build/sorter_tile/db/5_eco.odb: build/sorter_tile/keys/eco
	$(call layout_stage,sorter_tile,eco,5_eco)
build/sorter_tile/db/6_final.odb: build/sorter_tile/db/5_eco.odb

sorter_tile.eco: build/sorter_tile/db/5_eco.odb
.PHONY: sorter_tile.eco

# The views stage writes the LEF and every corner's Liberty, and the final stage writes the GDS, which the top
# names as its inputs.
build/sorter_tile/views/sorter_tile.lef build/sorter_tile/views/sorter_tile_SS.lib build/sorter_tile/views/sorter_tile_TT.lib: build/sorter_tile/views/sorter_tile_FF.lib ;
build/sorter_tile/final/sorter_tile.gds: build/sorter_tile/db/6_final.odb ;

# The top's final stage exports the tile's GDS and LEF for its merge, and make passes target variables on to
# the prerequisites that it builds in the same run. The tile's own GDS merges nothing.
build/sorter_tile/db/6_final.odb: export MACRO_GDS :=
build/sorter_tile/db/6_final.odb: export MACRO_LEF :=
