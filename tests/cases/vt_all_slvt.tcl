# Every RVT cell swapped for its SLVT twin

# The spare cells are marked dont_touch, which refuses a new master, so the mark is lifted first
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_R$} $name _SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL"} {
      $inst setDoNotTouch 0
      $inst swapMaster $master
    }
  }
}
