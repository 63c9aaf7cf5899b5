# speed grade, 115 MHz unless GRADE names another
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set grade $::env(GRADE)
} else {
  set grade 115
}
if {$grade ni {115 125}} {
  error "grade $grade is not 115 or 125"
}

# functional period of the core clock, ns
set core_period [dict get {115 8.695 125 8.000} $grade]

# the partition's port budgets by group, -max and -min in ns, as the specification gives them
# (Port budgets, and Port budgets at 125 MHz)
set port_budgets [dict get {
  115 {hit {4.9 -0.3} hit_ready {6.6 -0.05} result {4.4 -0.25} res_ready {3.9 -0.15} scan_in {6.5 -0.25} scan_out {6.3 -0.25}}
  125 {hit {4.9 -0.3} hit_ready {6.6 -0.05} result {4.4 -0.25} res_ready {3.9 -0.15} scan_in {6.5 -0.25} scan_out {6.2 -0.25}}
} $grade]

proc budget {group side} {
  lindex [dict get $::port_budgets $group] [expr {$side eq "max" ? 0 : 1}]
}
