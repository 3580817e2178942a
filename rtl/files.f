rtl/pdec_sync.v
rtl/pdec_reset_sync.v
rtl/pdec_clock_gate.v
rtl/pdec_sram_64x64.v
rtl/pdec_sram_128x64.v
rtl/pdec_sram_256x32.v
rtl/pdec_passthru.v
rtl/pdec_pe.v
rtl/pdec_pe_array.v
rtl/pdec_llr_store.v
rtl/pdec_psum.v
rtl/pdec_sorter.v
rtl/pdec_seq.v
rtl/pdec_engine.v
rtl/pdec_in_buf.v
rtl/pdec_traceback.v
rtl/pdec_out.v
rtl/pdec_counter.v
rtl/pdec_apb_core.v
rtl/pdec_apb.v
rtl/midge_pdec.v
