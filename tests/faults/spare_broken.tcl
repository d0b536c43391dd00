# a copy of a layout database with one spare NAND removed, one spare inverter's input on a live net and
# one spare flop's scan enable on a tie net
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
foreach net {spare_00_low spare_01_low} {
  [$block findNet $net] setDoNotTouch 0
}
set nand [$block findInst spare_00_nand2_0]
$nand setDoNotTouch 0
odb::dbInst_destroy $nand
set inverter [$block findInst spare_01_inv_0]
$inverter setDoNotTouch 0
set input [$inverter findITerm A]
$input disconnect
$input connect [[$block findBTerm scan_en] getNet]
set enable [[$block findInst spare_01_sdfh_0] findITerm SE]
$enable disconnect
$enable connect [$block findNet spare_01_low]
write_db $::env(FAULT_DB)
