# Wire RC for the flow's estimates: the platform's table, then the layers fitted to extraction
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/common/layer_rc/asap7_layer_rc.tcl
