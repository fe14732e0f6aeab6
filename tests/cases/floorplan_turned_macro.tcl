# turn the first macro upside down, an orientation that neither level allows
set macro [lindex [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}] 0]
set status [$macro getPlacementStatus]
$macro setPlacementStatus PLACED
$macro setOrient R180
$macro setPlacementStatus $status
puts "case: [$macro getName] turned to R180"
