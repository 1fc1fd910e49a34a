# Opens the database of an earlier stage with the libraries and constraints.
proc open_stage {name} {
    read_db $::db_dir/$name.odb
    read_constraints $::sdc_file
    restrict_cells
}

proc save_stage {name} {
    write_db $::db_dir/$name.odb
    puts "saved $::db_dir/$name.odb"
}

proc um {value} { ord::microns_to_dbu $value }
proc dbu {value} { ord::dbu_to_microns $value }

proc worst_slack_ps {side} { sta::time_sta_ui [sta::worst_slack_cmd $side] }

proc report_stage {name} {
    set file $::report_dir/$name.rpt
    report_tns > $file
    report_wns >> $file
    report_worst_slack -max >> $file
    report_worst_slack -min >> $file
    report_design_area >> $file
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded >> $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $name [worst_slack_ps max] \
        [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [worst_slack_ps min]]
}

# Extracts the routed metal and hands the parasitics to the timer. Both corners read the one set of rules
# that the kit has.
proc read_extracted_parasitics {spef_file} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef_file
    read_spef $spef_file
}

# Worst setup and hold slack at each corner, in ps, as a dict of {corner {setup hold}}.
proc corner_slacks {} {
    set result {}
    foreach corner [sta::corners] {
        set name [$corner name]
        set slacks {}
        foreach side {max min} {
            with_output_to_variable text [list report_checks -path_delay $side -corner $name -format end -group_path_count 1]
            set slack 1e9
            foreach line [split $text \n] {
                if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)\s*$} $line -> value]} { set slack [expr {min($slack, $value)}] }
            }
            lappend slacks $slack
        }
        dict set result $name $slacks
    }
    return $result
}

proc report_corner_slacks {name} {
    set slacks [corner_slacks]
    dict for {corner pair} $slacks {
        puts [format "%s at %s: setup %.1f ps, hold %.1f ps" $name $corner {*}$pair]
    }
    return $slacks
}

# TEST ENABLE TREE
# scan_en is constant under every mode's case analysis, so repair sees no slew on its tree, while sign-off
# reads the slew at every pin. Slew is repaired once more with the port free.
proc repair_test_enable_slew {port margin} {
    unset_case_analysis [get_ports $port]
    repair_design -slew_margin $margin
    set_case_analysis [expr {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift"}] [get_ports $port]
}
