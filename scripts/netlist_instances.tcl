# Instance names of a written netlist, with their masters. The database keeps the brackets of an
# escaped name escaped, so names are compared without backslashes.
proc netlist_instances {file} {
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> master name]} {
      dict set names [string map {\\ ""} $name] $master
    }
  }
  close $in
  return $names
}
