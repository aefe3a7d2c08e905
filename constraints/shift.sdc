set constraint_mode shift
source [file join [file dirname [file normalize [info script]]] common.tcl]
