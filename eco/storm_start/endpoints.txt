# Endpoints that the storm-start change alters, from the RTL patch

# IRQ_STATUS bit 2 and CONTROL bit 3 in the read data
pin:u_registers\.u_node\.ring_out_data\[[23]\]\$_DFF_P_/D

# Control crossing: the write now also takes IRQ_STATUS bit 2
pin:u_registers\.u_control\.(pending|request)\$_SDFFE_PP0P_/D
pin:u_registers\.u_control\.held_value\[[0-4]\]\$_SDFFE_PP[01]P_/D

# Control crossing widened by bits 7:5
pin:u_registers\.u_control\.(src_value|held_value|dst_value)\[[5-7]\]\$_SDFFE_PP0P_/D

# Storm-start flag, its clear and its interrupt
pin:u_registers\.start_clear(_seen\[[01]\])?\$_SDFF_PP0_/D
pin:u_reclaim\.storm_started\$_SDFFE_PP0P_/D
pin:u_reclaim\.host_irq\$_SDFF_PP0_/D

# Reclaim status copy widened by bit 43
pin:u_registers\.u_reclaim_status\.(held_value\[43\]\$_DFF_P_|dst_value\[43\]\$_SDFF_PP0_)/D
