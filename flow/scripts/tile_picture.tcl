# Layout picture of one database (a tile or the fabric), 800 pixels high

read_db $::env(TILE_PICTURE_ODB)

# The image is drawn once the viewer is up, without a window on screen
set view [file join [file dirname [file normalize [info script]]] tile_picture_view.tcl]
gui::show "source $view" false
