# nsol_tile_b flow settings, on top of the base's
source flow/nsol_tile/setup.tcl

# revision
set revision nsol_tile_b
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$revision"}]
set lib_dir $build_dir/lib
set base_dir [expr {[info exists ::env(BASE_DIR)] ? $::env(BASE_DIR) : "build/$design"}]
set base_db $base_dir/final.odb

# floorplan
# The die keeps the base's height and west edge. Its east edge moves west until the base's
# cells, taps and macros fill this share of the core.
set utilization 0.56
