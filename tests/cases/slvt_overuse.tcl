# Three cells in ten that have an SLVT twin are turned into it, well over the quarter that the
# specification allows, so the SLVT share check must fail on this copy.
read_db $::env(CASE_DB)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_L $name]} continue
  if {[incr count] % 10 >= 3} continue
  set twin [$db findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "Turned $swapped logic cells to SLVT"
write_db $::env(CASE_OUT)
