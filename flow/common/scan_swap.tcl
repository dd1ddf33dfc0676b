# DFFHQN has no scan pins, so each one is rebuilt as the SDFH of the same drive
# and flavour under its own name, with SE on scan_en and SI left for stitching
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan swap: no scan_en net"
}

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    if {![regexp {^(SDFH|ICG)} $master_name]} {
      lappend plain "[$inst getName] $master_name"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_en
  incr swapped
}

puts "scan swap: $swapped flops swapped"
if {[llength $plain]} {
  foreach entry $plain {
    puts "scan swap: no scan twin for $entry"
  }
  error "scan swap: [llength $plain] sequential cells left without scan"
}
