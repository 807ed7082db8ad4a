connect -set probe_full_toggle_q_original u_original.full_toggle_q
connect -set probe_full_toggle_q_mutant u_mutant.full_toggle_q
connect -set probe_write_index_q_original u_original.write_index_q
connect -set probe_write_index_q_mutant u_mutant.write_index_q
connect -set probe_write_pointer_q_original u_original.write_pointer_q
connect -set probe_write_pointer_q_mutant u_mutant.write_pointer_q
connect -set probe_release_copy_q_original u_original.release_copy_q
connect -set probe_release_copy_q_mutant u_mutant.release_copy_q
connect -set probe_release_ack_q_original u_original.release_ack_q
connect -set probe_release_ack_q_mutant u_mutant.release_ack_q
connect -set probe_space_q_original u_original.space_q
connect -set probe_space_q_mutant u_mutant.space_q
connect -set probe_descriptor_free_q_original u_original.descriptor_free_q
connect -set probe_descriptor_free_q_mutant u_mutant.descriptor_free_q
connect -set probe_free_sync_stage1_q_original u_original.u_free_sync.stage1_q
connect -set probe_free_sync_stage1_q_mutant u_mutant.u_free_sync.stage1_q
connect -set probe_free_sync_stage2_q_original u_original.u_free_sync.stage2_q
connect -set probe_free_sync_stage2_q_mutant u_mutant.u_free_sync.stage2_q
connect -set probe_release_req_sync_stage1_q_original u_original.u_release_req_sync.stage1_q
connect -set probe_release_req_sync_stage1_q_mutant u_mutant.u_release_req_sync.stage1_q
connect -set probe_release_req_sync_stage2_q_original u_original.u_release_req_sync.stage2_q
connect -set probe_release_req_sync_stage2_q_mutant u_mutant.u_release_req_sync.stage2_q
connect -set probe_slot0_clock_gate_latch_original u_original.u_slot0_clock_gate.u_cell.enable_latch
connect -set probe_slot0_clock_gate_latch_mutant u_mutant.u_slot0_clock_gate.u_cell.enable_latch
connect -set probe_slot1_clock_gate_latch_original u_original.u_slot1_clock_gate.u_cell.enable_latch
connect -set probe_slot1_clock_gate_latch_mutant u_mutant.u_slot1_clock_gate.u_cell.enable_latch
connect -set probe_slot0_timestamp_q_original u_original.slot0_timestamp_q
connect -set probe_slot0_timestamp_q_mutant u_mutant.slot0_timestamp_q
connect -set probe_slot0_start_q_original u_original.slot0_start_q
connect -set probe_slot0_start_q_mutant u_mutant.slot0_start_q
connect -set probe_slot0_length_q_original u_original.slot0_length_q
connect -set probe_slot0_length_q_mutant u_mutant.slot0_length_q
connect -set probe_slot1_timestamp_q_original u_original.slot1_timestamp_q
connect -set probe_slot1_timestamp_q_mutant u_mutant.slot1_timestamp_q
connect -set probe_slot1_start_q_original u_original.slot1_start_q
connect -set probe_slot1_start_q_mutant u_mutant.slot1_start_q
connect -set probe_slot1_length_q_original u_original.slot1_length_q
connect -set probe_slot1_length_q_mutant u_mutant.slot1_length_q
connect -set probe_core_clear_q_original u_original.core_clear_q
connect -set probe_core_clear_q_mutant u_mutant.core_clear_q
connect -set probe_read_index_q_original u_original.read_index_q
connect -set probe_read_index_q_mutant u_mutant.read_index_q
connect -set probe_head_valid_q_original u_original.head_valid_q
connect -set probe_head_valid_q_mutant u_mutant.head_valid_q
connect -set probe_discard_q_original u_original.discard_q
connect -set probe_discard_q_mutant u_mutant.discard_q
connect -set probe_release_pointer_q_original u_original.release_pointer_q
connect -set probe_release_pointer_q_mutant u_mutant.release_pointer_q
connect -set probe_free_toggle_q_original u_original.free_toggle_q
connect -set probe_free_toggle_q_mutant u_mutant.free_toggle_q
connect -set probe_release_req_q_original u_original.release_req_q
connect -set probe_release_req_q_mutant u_mutant.release_req_q
connect -set probe_release_send_q_original u_original.release_send_q
connect -set probe_release_send_q_mutant u_mutant.release_send_q
connect -set probe_full_sync_stage1_q_original u_original.u_full_sync.stage1_q
connect -set probe_full_sync_stage1_q_mutant u_mutant.u_full_sync.stage1_q
connect -set probe_full_sync_stage2_q_original u_original.u_full_sync.stage2_q
connect -set probe_full_sync_stage2_q_mutant u_mutant.u_full_sync.stage2_q
connect -set probe_release_ack_sync_stage1_q_original u_original.u_release_ack_sync.stage1_q
connect -set probe_release_ack_sync_stage1_q_mutant u_mutant.u_release_ack_sync.stage1_q
connect -set probe_release_ack_sync_stage2_q_original u_original.u_release_ack_sync.stage2_q
connect -set probe_release_ack_sync_stage2_q_mutant u_mutant.u_release_ack_sync.stage2_q
connect -set probe_head_clock_gate_latch_original u_original.u_head_clock_gate.u_cell.enable_latch
connect -set probe_head_clock_gate_latch_mutant u_mutant.u_head_clock_gate.u_cell.enable_latch
connect -set probe_head_timestamp_q_original u_original.head_timestamp_q
connect -set probe_head_timestamp_q_mutant u_mutant.head_timestamp_q
connect -set probe_head_start_q_original u_original.head_start_q
connect -set probe_head_start_q_mutant u_mutant.head_start_q
connect -set probe_head_length_q_original u_original.head_length_q
connect -set probe_head_length_q_mutant u_mutant.head_length_q
