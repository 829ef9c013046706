rtl/ltm_clock_gate.v
rtl/ltm_clock_mux.v
rtl/ltm_sram_256x128.v
rtl/ltm_sram_256x64.v
rtl/ltm_tag_shift.v
rtl/ltm_slot_counter.v
rtl/ltm_log2.v
rtl/ltm_binomial5.v
rtl/ltm_expand.v
rtl/ltm_remap.v
rtl/ltm_weight.v
rtl/ltm_level0_blend.v
rtl/ltm_word_register.v
rtl/ltm_config.v
rtl/ltm_input.v
rtl/ltm_sequencer.v
rtl/ltm_input_pyramid.v
rtl/ltm_slice.v
rtl/ltm_lf_weight.v
rtl/ltm_lf_blend.v
rtl/ltm_lf_expand.v
rtl/ltm_level_filter.v
rtl/ltm_collapse.v
rtl/ltm_level0_weight.v
rtl/ltm.v
