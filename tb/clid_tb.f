// CLID testbench sources
rtl/clid_icg.sv
rtl/clid_sync.sv
rtl/clid_rst_sync.sv
rtl/clid_sram_sp.sv
rtl/clid_sram_2p.sv
rtl/clid_quant.sv
rtl/clid_cov.sv
rtl/clid_detect.sv
rtl/clid_link.sv
rtl/clid_llr.sv
rtl/clid_cdc.sv
rtl/clid_regs.sv
rtl/clid.sv
rtl/macros/fakeram_256x128.sv
rtl/macros/fakeram_256x64.sv
rtl/macros/fakeregfile_128x64.sv
tb/clid_tb.sv
