# A net that shares its name with an instance is taken for that instance when the SPEF is read back, and loses
# its parasitics. Such nets get the suffix _net.
read_db $::env(ECO_ODB)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 189 "$renamed nets renamed apart from instances."
write_db $::env(ECO_ODB)
