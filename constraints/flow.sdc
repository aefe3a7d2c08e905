set constraint_mode flow
source [file join [file dirname [file normalize [info script]]] common.tcl]
