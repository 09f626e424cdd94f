# New registers of the storm-start change and the released register each is placed beside

u_reclaim\.storm_started\$_SDFFE_PP0P_                       u_reclaim.reclaim_done$_SDFFE_PP0P_
u_registers\.start_clear\$_SDFF_PP0_                         u_registers.irq_clear$_SDFF_PP0_
u_registers\.start_clear_seen\[0\]\$_SDFF_PP0_               u_registers.clear_seen[0]$_SDFF_PP0_
u_registers\.start_clear_seen\[1\]\$_SDFF_PP0_               u_registers.clear_seen[1]$_SDFF_PP0_
u_registers\.u_control\.dst_value\[[5-7]\]\$_SDFFE_PP0P_     u_registers.u_control.dst_value[4]$_SDFFE_PP0P_
u_registers\.u_control\.held_value\[[5-7]\]\$_SDFFE_PP0P_    u_registers.u_control.held_value[4]$_SDFFE_PP0P_
u_registers\.u_control\.src_value\[[5-7]\]\$_SDFFE_PP0P_     u_registers.u_control.src_value[4]$_SDFFE_PP0P_
u_registers\.u_reclaim_status\.dst_value\[43\]\$_SDFF_PP0_   u_registers.u_reclaim_status.dst_value[42]$_SDFF_PP0_
u_registers\.u_reclaim_status\.held_value\[43\]\$_DFF_P_     u_registers.u_reclaim_status.held_value[42]$_DFF_P_
