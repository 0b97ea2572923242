# One spare NAND2 of the first group is made a NAND2x2 and one spare NOR2 takes a pin off its tie net, as a resize and
# a stray connection by the flow would leave them.
read_db $::env(FLOW_CHECK_DB)
set block [ord::get_db_block]
set nand [$block findInst spare_00_00_nand2_0]
set nor [$block findInst spare_00_00_nor2_0]
if {$nand eq "NULL" || $nor eq "NULL"} {
  error "spare_plant_fault.tcl: no spare_00_00 group"
}
$nand setDoNotTouch 0
$nand swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_L]
$nor setDoNotTouch 0
[$block findNet spare_00_00_low] setDoNotTouch 0
[$nor findITerm A] disconnect
write_db $::env(SPARE_BAD_DB)
