# Renames every net that shares its name with an instance, such as the
# tree's delay buffers and their outputs, because a Verilog reader refuses a
# wire and a cell of one name.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      $net rename ${name}_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
}
