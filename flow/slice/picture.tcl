# ==========================================================================
# picture.tcl  Picture of a slice database for the run records
# ==========================================================================

# openroad -no_splash -exit flow/slice/picture.tcl with PICTURE_DB and
# PICTURE_PNG set, and QT_QPA_PLATFORM=offscreen on a machine without display
read_db $::env(PICTURE_DB)

# save_image needs the GUI's own event loop, so the view is set in a script
# that the GUI runs
set view [file join [file dirname [info script]] picture_view.tcl]
gui::show "source $view" false
