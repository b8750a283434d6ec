# Layout picture for the records: openroad -exit scripts/layout_image.tcl, with ODB and PNG set
# (QT_QPA_PLATFORM=offscreen). Standard cells are too small to draw at this scale, so the
# placement density heat map shows where they are.
read_db $::env(ODB)
set view [file join [file dirname [file normalize [info script]]] layout_view.tcl]
gui::show "source $view" false
