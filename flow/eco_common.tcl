# faults of a router report that involve one of the nets, a dict of names
proc router_faults_on {file_name names} {
  set count 0
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:} $line]} {
      foreach {source name} [regexp -all -inline {net:(\S+)} $line] {
        if {[dict exists $names $name]} {
          incr count
          break
        }
      }
    }
  }
  close $file
  return $count
}
