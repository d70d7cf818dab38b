# func at the 132 MHz grade: 33 MHz reference, 66 MHz ports
set speed_grade 132
source [file join [file dirname [file normalize [info script]]] func.sdc]

# A later read of func.sdc in the same session is the 120 MHz grade again.
unset speed_grade
