# deliberate test bug: a used spare flop's SE moved from scan_en to its island's tie net
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set tie [$block findNet spare_59_low]
$tie setDoNotTouch 0
set iterm [[$block findInst spare_59_sdfh_0] findITerm SE]
$iterm disconnect
$iterm connect $tie
write_db $::env(FAULT_DB)
