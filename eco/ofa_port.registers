# registers whose next state the change alters; their cones are taken whole from the new synthesis
u_gmp.tributary[*].cm[*]
u_gmp.tributary[*].accumulator[*]
u_gmp.tributary[*].current_data
u_gmp.tributary[*].count_q[*]
u_gmp.tributary[*].below_q[*]
u_oh_proc.cm_next[*]
u_oh_proc.cm_synchronized[*]
u_oh_proc.cm_reject_event[*]
u_port_regs.read_cm[*]
u_port_regs.cfg_rdata[15]
