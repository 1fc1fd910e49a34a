set block_name $::env(FLOW_BLOCK)
set build_dir $::env(FLOW_BUILD)
set sdc_file $::env(FLOW_SDC)
set db_dir $build_dir/db
set report_dir $build_dir/reports
file mkdir $db_dir $report_dir $build_dir/final

source flow/common/platform.tcl
source flow/common/scan.tcl
source flow/common/stage.tcl
source flow/common/clock.tcl
source flow/sorter_tile/region.tcl
source flow/common/spares.tcl

# FLOORPLAN
set utilization 0.52
set aspect_ratio 1.2                 ;# width over height
set core_margin 1.08                 ;# um, four rows
set site_name asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25                  ;# um between taps, so no cell is over 30 um from one

# DISPLACED REGION
set region_name disp
set region_instances {^u_disp/}
set region_prefix u_disp/            ;# name given to cells that join the region after synthesis
set region_width_share 0.45
set region_rows_below 16             ;# always-on rows under the region, even so the border is a VSS rail
set region_margin_rows 4             ;# rows added above the area that u_disp needs at 52%
set region_row_gap 0.216             ;# um between region rows and always-on rows on the west border
set region_supply_gap 0.108          ;# um cut out of each VDD rail and strap on the border

# SPARES
set spare_plan flow/sorter_tile/spares.tsv
set spare_pitch 18                   ;# um between cluster centres
set spare_reach 18                   ;# um from any logic cell to a cluster of its own domain

# PINS
# Signal pins use M5 alone, two tracks apart, so that the top reaches each pin on its own track with a free
# track beside it. M3 pins between them sat off the top's M3 tracks and left spacing faults at the top.
set north_layers {M5}
set south_layers {M5}
set pin_spacing_tracks 2

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6

# SCAN
set scan_chains 12
set scan_chains_disp 2
set scan_avoid_last {sync.*\[0\]|first_stage}

# TIMING
set hold_margin 6                    ;# ps over what the tile needs alone, for flat timing at the top
set setup_margin 0                   ;# ps
set placed_slack_limit -46           ;# ps of setup, 5% of the period, before routing starts
set insertion_limit 350              ;# ps from the clk pin at SS
set port_register_window 20          ;# ps around the mean arrival
set clock_slew_limit 60              ;# ps at register clock pins at TT
set test_tree_slew_margin 20         ;# percent under the slew limit on the scan_en tree
set test_constants {scan_en scan_disp_off}
set slvt_limit 28                    ;# percent of the cells after layout
set port_buffer BUFx2_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
