# A flop that synthesis never made

set block [ord::get_db_block]
set core [$block getCoreArea]
set flop [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] stray_flop]
$flop setLocation [$core xMin] [$core yMin]
$flop setPlacementStatus PLACED
