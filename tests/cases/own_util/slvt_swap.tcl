# ============================================================================
# slvt_swap.tcl  Level copy with two cells in five made SLVT
# ============================================================================

read_db $::env(ODB)
set db [ord::get_db]

set swapped 0
set index   0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [incr index] % 5 < 2} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "slvt swap: $swapped cells"
write_db $::env(ODB_OUT)
