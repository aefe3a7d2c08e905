set constraint_mode func
source [file join [file dirname [file normalize [info script]]] common.tcl]
