source flow/slice/setup.tcl

read_db $build_dir/6_finish.odb

write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
