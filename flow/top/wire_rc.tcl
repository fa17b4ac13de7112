# Wire RC for the top's estimates: the platform's table alone
# The partition's fitted table (flow/common/layer_rc/asap7_layer_rc.tcl) reads worse at the top than
# the platform's: on T23, 37.1% of the top's nets over 20 um within 10% of extraction against 46.7%
# with the platform's table. A level does not use a table that makes it worse than the platform's.
source $::env(PLATFORM_DIR)/setRC.tcl
