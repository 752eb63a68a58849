rtl/conversano_pkg.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/stagger_gate.sv
rtl/clock_mux.sv
rtl/reset_mux.sv
rtl/sram_512x32.sv
rtl/sram_256x32.sv
rtl/cmul3.sv
rtl/recip.sv
rtl/cordic.sv
rtl/burst_detect.sv
rtl/adc_if.sv
rtl/ddc.sv
rtl/eq_lane.sv
rtl/cross_section.sv
rtl/decision.sv
rtl/fb_store.sv
rtl/bearing.sv
rtl/result_fifo.sv
rtl/spi_slave.sv
rtl/regs.sv
rtl/mbist.sv
rtl/test_ctrl.sv
rtl/dp_ctrl.sv
rtl/conversano_core.sv
rtl/conversano_chip.sv
