[tasks]
prove
search

[options]
prove: mode prove
prove: depth 20
search: mode bmc
search: depth 40

[engines]
prove: smtbmc yices
search: abc bmc3

[script]
read_slang --top free_engine_formal macro_stubs.sv fh_clock_gate.sv fh_first_one.sv fh_seq.sv fh_steer.sv fh_desc.sv fh_pbuf.sv fh_pbuf_cells.sv fh_pbuf_write.sv fh_pbuf_read.sv fh_evt_out.sv fh_sram_bank.sv fh_sram_window.sv fh_core.sv free_engine_formal.sv
hierarchy -top free_engine_formal
proc
flatten
opt_clean

# Free SRAM read data
cutpoint t:fakeram_256x128 t:fakeregfile_64x64

# Registers behind clock gates take the gate enable
tcl ungate.tcl

# Free window contents, channel flags, allocator and descriptor reads
# Each cut net takes any value in any cycle, which covers every window
# state, flag and free-cell pattern of the real design.
setattr -unset keep
cutpoint w:u_core.u_seq.state w:u_core.u_seq.offset_negative w:u_core.u_seq.offset_in_window w:u_core.u_seq.offset_zero
cutpoint w:u_core.u_seq.overrun_fits w:u_core.u_seq.slot_set w:u_core.u_seq.bitmap_empty w:u_core.u_seq.inflight_below_any
cutpoint w:u_core.u_seq.inflight_at_next w:u_core.u_seq.deadline_passed w:u_core.u_seq.channel_synchronized w:u_core.u_seq.channel_busy
cutpoint w:u_core.u_seq.op_owed w:u_core.u_seq.op_spill_here w:u_core.u_seq.release_candidate_valid w:u_core.u_seq.owed_candidate_valid
cutpoint w:u_core.u_seq.spill_valid w:u_core.u_seq.release_candidate_channel w:u_core.u_seq.owed_candidate_channel
cutpoint w:u_core.u_pbuf.u_cells.allocate_ok w:u_core.desc_lookup_cells w:u_core.desc_lookup_cell

# Keep only the cone of the checks, since dead register loops outlive opt_clean
select -set cone t:$check %ci*
delete t:* @cone %d
opt_clean
stat

[files]
macro_stubs.sv
ungate.tcl
free_engine_formal.sv
${FH_ROOT}/rtl/common/fh_clock_gate.sv
${FH_ROOT}/rtl/top/fh_first_one.sv
${FH_ROOT}/rtl/top/fh_seq.sv
${FH_ROOT}/rtl/top/fh_steer.sv
${FH_ROOT}/rtl/top/fh_desc.sv
${FH_ROOT}/rtl/top/fh_pbuf.sv
${FH_ROOT}/rtl/top/fh_pbuf_cells.sv
${FH_ROOT}/rtl/top/fh_pbuf_write.sv
${FH_ROOT}/rtl/top/fh_pbuf_read.sv
${FH_ROOT}/rtl/top/fh_evt_out.sv
${FH_ROOT}/rtl/top/fh_sram_bank.sv
${FH_ROOT}/rtl/top/fh_sram_window.sv
${FH_ROOT}/rtl/top/fh_core.sv
