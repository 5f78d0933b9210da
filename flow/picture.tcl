# Layout picture of trq_chip

source flow/settings.tcl
set def_file $::env(PICTURE_DEF)
set picture [file normalize $::env(PICTURE_PNG)]

foreach lef [concat [list $tech_lef] $cell_lefs] { read_lef $lef }
read_def $def_file

save_image -resolution 4.0 $picture
puts "picture: wrote $picture"
