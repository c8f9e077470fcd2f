source flow/tcl/load.tcl
load_database floorplan

source $level/pdn.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
