# Copy of a database with one spare flop moved by a site and one spare gate's input left open (openroad; DB, OUT)
read_db $::env(DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  if {[[$inst getMaster] isSequential]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    $inst setPlacementStatus FIRM
    puts "moved [$inst getName] by one site"
    break
  }
}

foreach inst [$block getInsts] {
  if {![string match spare_*_nand2_* [$inst getName]]} continue
  set input [$inst findITerm A]
  $inst setDoNotTouch 0
  [$input getNet] setDoNotTouch 0
  $input disconnect
  puts "left [$inst getName]/A open"
  break
}

write_db $::env(OUT)
