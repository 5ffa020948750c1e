# Netlist for simulation

read_db $::env(INPUT)

# Leave out cells without signal pins
# Fill and decap cells have only supply pins, so a simulation needs no model of them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      if {[$pin getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(OUTPUT)
puts "== wrote [file tail $::env(OUTPUT)] from [file tail $::env(INPUT)]"
