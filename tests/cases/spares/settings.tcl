source [file join [file dirname [info script]] .. .. .. flow settings.tcl]
set spare_cells {INVx2 NAND2x1 DFFHQNx1 TIELOx1}
