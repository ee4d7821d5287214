read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(FAULT)
write_db $::env(OUT)
