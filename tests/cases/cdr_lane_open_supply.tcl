# Floorplan edit that takes one flop off the supply net.
set flop [lindex [get_cells -filter "ref_name =~ SDFH*"] 0]
[[[ord::get_db_block] findInst [get_full_name $flop]] findITerm VDD] disconnect
