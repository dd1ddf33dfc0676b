# Every signal input of every cell, macro and tile must be driven: by a cell
# output or a tie cell, or by an input port. An open gate input floats in
# silicon, where it can sit near mid-rail and draw current, while two-state
# simulation reads it as 0 and LVS matches the same open pin.
read_db $::env(STAGE_IN)
set block [ord::get_db_block]

# self-test: open one named pin first
if {[info exists ::env(OPEN_PIN)]} {
  set name [split $::env(OPEN_PIN) /]
  set inst [$block findInst [lindex $name 0]]
  if {$inst eq "NULL"} {
    puts "FAIL  no instance [lindex $name 0] to open"
    exit 1
  }
  set iterm [$inst findITerm [lindex $name 1]]
  if {$iterm eq "NULL"} {
    puts "FAIL  no pin $::env(OPEN_PIN) to open"
    exit 1
  }
  $iterm disconnect
  puts "opened $::env(OPEN_PIN)"
}

# self-test: take the drivers off one named pin's net
if {[info exists ::env(UNDRIVE_PIN)]} {
  set name [split $::env(UNDRIVE_PIN) /]
  set inst [$block findInst [lindex $name 0]]
  set net NULL
  if {$inst ne "NULL" && [set iterm [$inst findITerm [lindex $name 1]]] ne "NULL"} {
    set net [$iterm getNet]
  }
  if {$net eq "NULL"} {
    puts "FAIL  no net on $::env(UNDRIVE_PIN) to take the drivers off"
    exit 1
  }
  foreach other [$net getITerms] {
    if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
      puts "disconnected driver [[$other getInst] getName]/[[$other getMTerm] getName]"
      $other disconnect
    }
  }
}

set checked 0
set failed 0
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    incr checked
    set pin "[$inst getName]/[$mterm getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts "FAIL  open input $pin"
      incr failed
      continue
    }

    set drivers 0
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] in {OUTPUT INOUT}} {
        incr drivers
        if {[string match TIE* [[[$other getInst] getMaster] getName]]} {
          incr tied
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        incr drivers
      }
    }
    if {$drivers == 0} {
      puts "FAIL  undriven input $pin on net [$net getName]"
      incr failed
    }
  }
}

puts "inputs checked: $checked, tied: $tied, open or undriven: $failed"
if {$checked == 0 || $failed > 0} {
  puts "input check: FAIL"
  exit 1
}
puts "input check: PASS"
