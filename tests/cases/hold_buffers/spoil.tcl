# Copy of a database with the output of its first hold buffer disconnected (openroad; DB, OUT)
read_db $::env(DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
  }
  puts "disconnected the output of [$inst getName]"
  break
}

write_db $::env(OUT)
