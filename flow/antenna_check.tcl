set design $::env(DESIGN_NAME)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(PLATFORM_DIR)
source [file dirname [info script]]/$design.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$master.lef
}
if {$design eq "ete_top"} {
  read_lef $::env(PART_DIR)/ete_part.lef
}
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)

# the gate pins of every net that breaks a rule, one "net pin" line each
set file [open $::env(ANTENNA_REPORT)]
set report [read $file]
close $file
set pins {}
set net ""
set pin ""
foreach line [split $report \n] {
  if {[regexp {^Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
  } elseif {[string match *VIOLATED* $line]} {
    if {$net eq "" || $pin eq ""} {
      error "antenna: a violation outside a net and pin in $::env(ANTENNA_REPORT)"
    }
    dict set pins "$net $pin" 1
  }
}
set file [open $::env(ANTENNA_PINS) w]
foreach key [dict keys $pins] {
  puts $file $key
}
close $file
puts "antenna: [dict size $pins] gate pins break a rule"
