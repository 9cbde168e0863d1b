# Mode fast of citron_bic, speed grade of 1,100 MHz (ps, fF)
set mode fast
set grade 1100
source [file join [file dirname [info script]] common.tcl]
