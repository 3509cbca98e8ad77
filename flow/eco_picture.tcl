read_db $::env(PICTURE_DATABASE)
gui::show "source [file join [file dirname [info script]] eco_view.tcl]" false
