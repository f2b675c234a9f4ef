# PORT BUFFERS
# Repair after the tree once merged frag_valid's input buffer into an AND2, so
# every repair from here on keeps a buffer of its own at each port.
set_opt_config -keep_port_buffers 1
