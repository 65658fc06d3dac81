source $::env(STLF_ROOT)/flow/common/product_rules.tcl
read_db $::env(STLF_DB)

# a VSS strap of wire width along the eleventh reserved M6 track
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M6]
set track [lindex [rules_reserved_tracks M6] 10]
set core [$block getCoreArea]
set swire [lindex [[$block findNet VSS] getSWires] 0]
odb::dbSBox_create $swire $layer [$core xMin] [expr {$track - 16}] [$core xMax] [expr {$track + 16}] STRIPE
puts "fault: VSS strap on the reserved M6 track at [expr {$track / 1000.0}] um"
write_db $::env(STLF_FAULTS)/reserved_tracks.odb
