# Bad input of ECO 2: the logic asks for a new cell beside the spares
source eco/eco2_logic.tcl
set extra [odb::dbInst_create [block] [[ord::get_db] findMaster INVx2_ASAP7_75t_R] eco2_extra]
$extra setLocation [microns 300] [microns 117.18]
$extra setPlacementStatus PLACED
