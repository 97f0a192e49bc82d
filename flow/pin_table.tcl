# pins from a table
# Each row gives a pin's layer, centre and size in um. A lane's table gives x from the east edge, so the
# pins stay on the spine-facing edge whatever the lane's width. The shapes are drawn by the database itself,
# since the pin placer rounds a 37 nm M3 pin up to 38 nm.
proc place_pin_table {file die_width} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set table [open $file]
  set placed 0
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    lassign [split $line \t] name layer x y width height
    if {$name eq "pin"} {
      set from_east [expr {$x eq "from_east"}]
      continue
    }
    if {$from_east} { set x [expr {$die_width - $x}] }
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "pin table $file: no port $name" }
    foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $term]
    set box [lmap value [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]] {
      expr {round($value * $dbu)}
    }]
    odb::dbBox_create $pin [$tech findLayer $layer] {*}$box
    $pin setPlacementStatus FIRM
    incr placed
  }
  close $table
  set ports [llength [get_ports *]]
  if {$placed != $ports} { error "pin table $file: $placed pins placed, the design has $ports ports" }
  puts "pins: $placed placed from $file"
}
