# ============================================================================
# refit_top.f  Synthesizable sources of refit_top
# ============================================================================
rtl/refit_top.v
rtl/clocking/core_clocks.v
rtl/clocking/reset_sync.v
rtl/clocking/transmit_clocks.v
rtl/common/crc16_word.v
rtl/common/dsp_multiply.v
rtl/common/crc32_word.v
rtl/common/dual_clock_fifo.v
rtl/common/flush_handshake.v
rtl/common/sync_bit.v
rtl/common/toggle_handshake.v
rtl/link/clock_monitor.v
rtl/link/link_block_builder.v
rtl/link/link_lane.v
rtl/link/link_receiver.v
rtl/link/link_record_check.v
rtl/link/link_staging.v
rtl/link/link_training.v
rtl/link/link_transmitter.v
rtl/link/port_input.v
rtl/scheduler/sector_scheduler.v
rtl/accumulator/accumulator_cluster.v
rtl/accumulator/accumulator_engine.v
rtl/accumulator/accumulator_extract.v
rtl/accumulator/accumulator_lutram.v
rtl/accumulator/accumulator_seed_store.v
rtl/accumulator/accumulator_vote.v
rtl/fit/fill_unit.v
rtl/fit/fit_cluster.v
rtl/fit/fitter_engine.v
rtl/fit/parameter_calculator.v
rtl/output/output_framer.v
rtl/output/sent_records.v
rtl/control/counter_bank.v
rtl/control/qspi_port.v
rtl/control/register_file.v
rtl/sdram/sdram_controller.v
rtl/sdram/table_loader.v
rtl/sdram/table_memory.v
rtl/top/bank_state.v
rtl/top/block_buffer.v
rtl/top/domain_status.v
rtl/top/event_crossing.v
rtl/top/register_snapshot.v
rtl/constants/constant_cache.v
rtl/constants/constant_cache_skid.v
