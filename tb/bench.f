tb/gtpu_tb_pkg.sv
rtl/gtpu_align.sv
rtl/gtpu_apb.sv
rtl/gtpu_bank_ram.sv
rtl/gtpu_cfg.sv
rtl/gtpu_chain_ram.sv
rtl/gtpu_clock_gate.sv
rtl/gtpu_counters.sv
rtl/gtpu_encap.sv
rtl/gtpu_ext.sv
rtl/gtpu_fifo_ram.sv
rtl/gtpu_fixup.sv
rtl/gtpu_intake.sv
rtl/gtpu_lookup.sv
rtl/gtpu_regs.sv
rtl/gtpu_reset.sv
rtl/gtpu_slice.sv
rtl/gtpu_sync.sv
rtl/gtpu_tmpl_ram.sv
rtl/gtpu_xbar.sv
macros/fakeram7_2048x39.v
macros/fakeram7_64x256.v
macros/fakeram_256x128.v
macros/fakeregfile_64x64.v
tb/models/ICGx1_ASAP7_75t_R.sv
tb/gtpu_encap_tb.sv
