source flow/common.tcl

load_checkpoint 2_floorplan slow
read_constraints $sdc_func

source $grid_script
pdngen

check_supplies
write_db $build/3_pdn.odb
