# ============================================================================
# layout_image.tcl
# Layout picture of a database for the documents
# ============================================================================

# Usage: IMAGE_DB=<odb> IMAGE_PNG=<png> [IMAGE_VIEW=placement|cells|routing]
#        openroad -no_splash -exit scripts/layout_image.tcl
# Needs QT_QPA_PLATFORM=offscreen when no display is present.

read_db $::env(IMAGE_DB)

set view routing
if {[info exists ::env(IMAGE_VIEW)]} {
  set view $::env(IMAGE_VIEW)
}
if {$view ni {placement cells routing}} {
  error "unknown view $view, expected placement, cells or routing"
}

# The picture is drawn in a GUI session without a window
set draw [list apply {{png view} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  switch $view {
    placement {
      gui::set_display_controls "Shape Types/Routing/*" visible false
      gui::set_display_controls "Heat Maps/Placement Density" visible true
    }
    cells {
      # Cells under a few pixels are drawn only in the detailed view
      gui::set_display_controls "Shape Types/Routing/*" visible false
      gui::set_display_controls "Misc/Detailed view" visible true
    }
    routing {
      gui::set_display_controls "Nets/*" visible true
      gui::set_display_controls "Nets/Power" visible false
      gui::set_display_controls "Nets/Ground" visible false
    }
  }
  save_image -resolution 0.3 $png
}} [file normalize $::env(IMAGE_PNG)] $view]

gui::show $draw false
