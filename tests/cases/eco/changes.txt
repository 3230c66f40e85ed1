removed _22223_ AO32x1_ASAP7_75t_L
removed _22224_ NAND2x1_ASAP7_75t_L
added {u_loop_filter.votes[0]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L
added {u_loop_filter.votes[1]$_SDFFE_PP0P_} SDFHx1_ASAP7_75t_L
added {u_ring.u_regs.view_weak[3]$_DFFE_PP_} SDFHx1_ASAP7_75t_L
added eco_30605_ OR2x2_ASAP7_75t_L
added hold12345 HB1xp67_ASAP7_75t_L
