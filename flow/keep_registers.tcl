# Register keep

# Hold every register through dead-logic removal
# Synthesis keeps some registers with no reader on purpose (the stale guard's sequences for the metal change),
# and the floorplan step would remove them. The scan swap clears the mark.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Kept $kept registers through dead-logic removal"
