# Floorplan edit that puts an SRAM into the lane across the die edge and off
# the manufacturing grid.
read_lef $platform_dir/lef/fakeram_256x64.lef
set ram [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster fakeram_256x64] u_stray_ram]
$ram setOrient R0
$ram setLocation -5001 20000
$ram setPlacementStatus FIRM
