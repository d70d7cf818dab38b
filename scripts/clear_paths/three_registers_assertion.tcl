source [file join [file dirname [file dirname [file normalize [info script]]]] clear_arcs.tcl]
set clear_summary [clear_arcs_apply]
