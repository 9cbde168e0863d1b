# Mode slow of citron_bic_1200, speed grade of 1,200 MHz (ps, fF)
set mode slow
set grade 1200
source [file join [file dirname [info script]] common.tcl]
