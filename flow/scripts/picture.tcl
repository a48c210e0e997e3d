# run as: openroad -no_init -exit picture.tcl under a display (xvfb-run),
# with PICTURE_DB and PICTURE_PNG set
read_db $::env(PICTURE_DB)
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
