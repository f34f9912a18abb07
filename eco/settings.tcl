# The counter starts beside the root's output registers, which drive the
# tau ports next to it, and the new bits of the read data beside the old
# ones, on whose gated clocks they run. Each new cell of a changed module takes its place
# from the pins that it shares with release 1.1's cells and with new cells
# of its own module, so that the read path stays in the register block.
set anchors {
  u_merge.* {u_merge.u_root.out_last$_DFF_P_}
  u_regs.u_register_file.response_data* {u_regs.u_register_file.response_data[13]$_DFFE_PP_}
  u_regs.u_axi_slave.read_high* {u_regs.u_axi_slave.s_axi_rdata[15]$_SDFF_PP0_}
}
set groups {u_merge.* u_regs.*}

# its clock gate, sized for the counter's 32 flops with no buffer between
# and tapped against the tau port registers
set gate_pattern {u_merge.u_event_counter.u_gate.u_icg*}
set gate_master ICGx5_ASAP7_75t_SL
set port_pattern {tau_*}

# each group of new flops right behind a register of release 1.1, lowest
# bit first: release 1.1's register and the new flops' names, with the bit
set chain_inserts {
  {u_regs.u_register_file.response_data[13]$_DFFE_PP_} {u_regs\.u_register_file\.response_data\[(1[6-9]|2[0-9]|3[01])\].*}
  {u_regs.u_axi_slave.s_axi_rdata[15]$_SDFF_PP0_} {u_regs\.u_axi_slave\.read_high\[([0-9]+)\].*}
  {u_merge.u_root.written[2]$_DFF_P_} {u_merge\.u_event_counter\.count\[([0-9]+)\].*}
}
