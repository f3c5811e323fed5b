# Layout picture of a placed or routed level for the README
# openroad -no_splash -exit scripts/layout_image.tcl, with ODB and PNG set

read_db $::env(ODB)

set image_script {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution $::env(RESOLUTION) $::env(PNG)
}
gui::show $image_script false
