# bad input for the port_buffers check: the input buffer behind the bank's
# first feed_in pin becomes an inverter, so the pin meets logic
read_db $::env(BLOCK_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {feed_in[0]}] getNet]
set buffer [[lindex [$net getITerms] 0] getInst]
$buffer swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
write_db $::env(BAD_DB)
