# Revision B0 times the inputs of a gate one by one, and repairs the ingress registers'
# hold with a margin of their own.
source [file dirname [info script]]/post_read_separate_inputs.tcl
source $::env(FLOW_DIR)/ingress_hold.tcl
