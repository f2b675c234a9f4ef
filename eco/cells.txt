# Cells that the functional ECO of release 1.3 adds, removes, resizes or moves.
# Written by make eco-cells-list from the ECO stage's list of changes.
added u_regs.u_sync_reg_pin.stage1$_DFF_P_ SDFHx1_ASAP7_75t_L
added u_regs.u_sync_reg_pin.stage2$_DFF_P_ SDFHx1_ASAP7_75t_L
added u_regs.hold_count[0]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L
added u_regs.hold_count[1]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L
added u_regs.hold_count[2]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L
added u_regs.enable_held$_SDFF_PP0_ SDFHx1_ASAP7_75t_L
added u_regs.eco1_pin_stage_inverter INVx1_ASAP7_75t_L
added u_regs.eco1_hold_active_gate NOR2x1_ASAP7_75t_L
added u_regs.eco1_count0_inverter INVx1_ASAP7_75t_L
added u_regs.eco1_count1_inverter INVx1_ASAP7_75t_L
added u_regs.eco1_count0_gate OA211x2_ASAP7_75t_L
added u_regs.eco1_count1_term_gate XNOR2x1_ASAP7_75t_L
added u_regs.eco1_count1_gate AND2x2_ASAP7_75t_L
added u_regs.eco1_count_carry_gate NOR2x1_ASAP7_75t_L
added u_regs.eco1_count2_term_gate XNOR2x1_ASAP7_75t_L
added u_regs.eco1_count2_gate AND2x2_ASAP7_75t_L
added u_regs.eco1_count_full_gate NOR3x1_ASAP7_75t_L
added u_regs.eco1_held_gate AND2x2_ASAP7_75t_L
added u_regs.eco1_enable_rest_gate OR3x1_ASAP7_75t_L
added u_regs.eco1_idle_gate AND2x2_ASAP7_75t_L
