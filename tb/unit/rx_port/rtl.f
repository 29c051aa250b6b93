rtl/wrap/asic/fs_sync.sv
rtl/wrap/asic/fs_reset_sync.sv
rtl/wrap/asic/fs_async_fifo.sv
rtl/wrap/asic/fs_sram_dp.sv
rtl/core/fs_counter_bank.sv
rtl/proto/fs_rgmii_rx.sv
rtl/proto/fs_rgmii_tx.sv
rtl/proto/fs_speed_bridge.sv
rtl/proto/fs_rx_clock_monitor.sv
rtl/proto/fs_rx_port.sv
