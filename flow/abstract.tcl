source flow/settings.tcl

set views_dir $build_dir/views
file mkdir $views_dir

read_db $build_dir/6_final.odb

# ABSTRACT
# The M9 supply pins are block pins, so the abstract carries them too.
write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# HAND-OFF COPIES
foreach suffix {gds v spef sdc} {
  file copy -force $build_dir/6_final.$suffix $views_dir/$design.$suffix
}
