# patch port       layout pin
op_busy_n[0]       g_qstate[0].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_busy_n[1]       g_qstate[1].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_busy_n[2]       g_qstate[2].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_busy_n[3]       g_qstate[3].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_busy_n[4]       g_qstate[4].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_busy_n[5]       g_qstate[5].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_busy_n[6]       g_qstate[6].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_busy_n[7]       g_qstate[7].u_qstate.op_busy$_SDFFE_PP0P_/QN
op_set_queue_n[0]  g_qstate[0].u_qstate.op_set_queue$_DFFE_PP_/QN
op_set_queue_n[1]  g_qstate[1].u_qstate.op_set_queue$_DFFE_PP_/QN
op_set_queue_n[2]  g_qstate[2].u_qstate.op_set_queue$_DFFE_PP_/QN
op_set_queue_n[3]  g_qstate[3].u_qstate.op_set_queue$_DFFE_PP_/QN
op_set_queue_n[4]  g_qstate[4].u_qstate.op_set_queue$_DFFE_PP_/QN
op_set_queue_n[5]  g_qstate[5].u_qstate.op_set_queue$_DFFE_PP_/QN
op_set_queue_n[6]  g_qstate[6].u_qstate.op_set_queue$_DFFE_PP_/QN
op_set_queue_n[7]  g_qstate[7].u_qstate.op_set_queue$_DFFE_PP_/QN
guard_n[0]         u_cfg.guard[0]$_SDFFE_PP0P_/QN
guard_n[1]         u_cfg.guard[1]$_SDFFE_PP0P_/QN
guard_n[2]         u_cfg.guard[2]$_SDFFE_PP0P_/QN
guard_n[3]         u_cfg.guard[3]$_SDFFE_PP0P_/QN
core_rst           u_clkrst.core_stages[1]$_DFF_PN0_/QN
guard0_next_old    u_cfg.guard[0]$_SDFFE_PP0P_/D
guard0_next        u_cfg.guard[0]$_SDFFE_PP0P_/D
