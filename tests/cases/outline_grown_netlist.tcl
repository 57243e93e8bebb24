# Netlist grown by 2000 flops after the freeze

set block [ord::get_db_block]
set master [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
for {set index 0} {$index < 2000} {incr index} {
  odb::dbInst_create $block $master "grown_flop_$index"
}
