set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] eq "FIRM"} {
    continue
  }
  $inst setLocation 250000 50000
  incr moved
  if {$moved == 3000} {
    break
  }
}
puts "piled $moved cells at (250, 50) um"
