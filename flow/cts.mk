# Clock tree settings for cianjur_pf

export PRE_CTS_TCL  = $(CIANJUR_ROOT)/flow/pre_cts.tcl
export POST_CTS_TCL = $(CIANJUR_ROOT)/flow/post_cts.tcl

# Build the tree of LVT buffers, bounded in skew, with the SDC read again once it stands
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ARGS     = -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx16f_ASAP7_75t_L -max_skew 40 \
                      -sink_clustering_enable -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1

# Repair hold with a little in hand at both corners
export HOLD_SLACK_MARGIN = 10
