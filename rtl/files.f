rtl/kvu_pkg.sv
rtl/kvu_axi_master.sv
rtl/kvu_bucket_cache.sv
rtl/kvu_clock_gate.sv
rtl/kvu_commit.sv
rtl/kvu_completion.sv
rtl/kvu_config_core.sv
rtl/kvu_config_ring.sv
rtl/kvu_fifo.sv
rtl/kvu_fill_buffer.sv
rtl/kvu_front.sv
rtl/kvu_hash.sv
rtl/kvu_inflight_table.sv
rtl/kvu_ingress.sv
rtl/kvu_input_skid.sv
rtl/kvu_key_check.sv
rtl/kvu_log_writer.sv
rtl/kvu_lookup.sv
rtl/kvu_persist_queue.sv
rtl/kvu_reset_sync.sv
rtl/kvu_retry_queue.sv
rtl/kvu_skid_buffer.sv
rtl/kvu_slot_select.sv
rtl/kvu_sram_slot.sv
rtl/kvu_sram_tag.sv
rtl/kvu_sram_wide.sv
rtl/kvu_stage3_arbiter.sv
rtl/kvu_sync.sv
rtl/kvu_value_staging.sv
rtl/kvu_engine.sv
