# Layout picture

source [file dirname [info script]]/open.tcl
read_db $build_dir/4_place.odb

# Hide the supply straps, which would cover the cells and macros
save_image -resolution $image_resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $report_dir/4_place.png
utl::info FLW 70 "Saved $report_dir/4_place.png"
