# Registers that the CONTROL change touches, read by the functional ECO stage
set block(feco_changed) {u_regs/control_fixed_pass_a u_regs/rsp_data[*] u_regs/rsp_error u_seq/fixed_load}
