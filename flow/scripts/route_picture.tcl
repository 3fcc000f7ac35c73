# usage: PICTURE_DB=... PICTURE=... openroad -exit flow/scripts/route_picture.tcl
read_db $::env(PICTURE_DB)

# supplies and names hidden, as in the stages' own pictures
set options {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $control false]
}
save_image -width 400 {*}$options $::env(PICTURE)
