# Bad input for the plan check: a copy of the stitched database whose die reaches one site further east,
# as a floorplan recomputed from a changed netlist would give. The plan check must fail on it.
set build $::env(BUILD)
read_db $build/3_2_stitch.odb
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 54}] [$die yMax]]
write_db $build/3_2_moved.odb
