# Layout picture

source [file dirname [info script]]/open.tcl
read_db $build_dir/4_place.odb
save_image -resolution $image_resolution $report_dir/4_place.png
utl::info FLW 70 "Saved $report_dir/4_place.png"
