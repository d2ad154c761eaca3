# Small layout picture for the README and runs/

read_db $::env(PICTURE_DB)

# Supply nets always hidden, signal and clock nets only for a routed picture
set options {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
if {![info exists ::env(PICTURE_NETS)] || $::env(PICTURE_NETS) ne "1"} {
  lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
