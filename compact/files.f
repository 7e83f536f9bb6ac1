rtl/kvu_pkg.sv
compact/rtl/kvu_axi_master.sv
compact/rtl/kvu_bucket_cache.sv
rtl/kvu_clock_gate.sv
rtl/kvu_commit.sv
rtl/kvu_completion.sv
rtl/kvu_config_core.sv
rtl/kvu_config_ring.sv
rtl/kvu_fifo.sv
rtl/kvu_fill_buffer.sv
rtl/kvu_front.sv
compact/rtl/kvu_hash.sv
compact/rtl/kvu_inflight_table.sv
compact/rtl/kvu_ingress.sv
rtl/kvu_input_skid.sv
compact/rtl/kvu_key_check.sv
compact/rtl/kvu_log_writer.sv
compact/rtl/kvu_lookup.sv
compact/rtl/kvu_persist_queue.sv
rtl/kvu_reset_sync.sv
compact/rtl/kvu_retry_queue.sv
rtl/kvu_skid_buffer.sv
compact/rtl/kvu_slot_select.sv
rtl/kvu_sram_slot.sv
rtl/kvu_sram_tag.sv
rtl/kvu_sram_wide.sv
compact/rtl/kvu_stage3_arbiter.sv
rtl/kvu_sync.sv
rtl/kvu_value_staging.sv
rtl/kvu_engine.sv
