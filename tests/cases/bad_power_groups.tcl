tile clock_free_tree free_tree *
tile clock_gates gate *
tile clock_gated_trees gated_tree *
tile candidate_input_registers register {cand_valid_s0* sector0_data_s0* sector12_data_s0*}
tile other_free_registers free_register *
tile gated_registers gated_register *
top tiles macro u_tile*
top clock_tree tree *
top clock_gates gate *
top list_input_registers register u_list_input*
top merge_stage_registers register {u_merge_unit/compare_data_q* u_merge_unit/compare_valid_q* u_merge_unit/lower_wins_q* u_merge_unit/rank_q* u_merge_unit/rank_data_q* u_merge_unit/rank_valid_q* u_merge_unit/select_q* u_merge_unit/select_data_q*}
top tx_output_registers register u_merge_unit/tx_*
top register_block_registers register {u_register_block* u_register_port* u_power_control*}
top other_registers register *
top list_input_logic cell u_list_input*
top merge_logic cell u_merge_unit*
top register_block_logic cell {u_register_block* u_register_port* u_power_control*}
top other_logic cell *
