source [file dirname [info script]]/defaults.tcl
source $::env(BLOCK_DIR)/setup.tcl
