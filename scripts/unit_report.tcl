# ==============================================================================
# unit_report.tcl
# Instances, areas and connections of a routed layout
# ==============================================================================

proc fail {message} {
  puts "FAIL unit report: $message"
  exit 1
}

foreach name {UNIT_ODB UNIT_OUT} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set odb_file $::env(UNIT_ODB)
set out_dir $::env(UNIT_OUT)
if {![file readable $odb_file]} { fail "cannot read $odb_file" }
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

if {[catch {read_db $odb_file} message]} { fail "read_db: $message" }
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no block in $odb_file" }
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Instances and their signal pins
# ------------------------------------------------------------------------------

set instances [open $out_dir/instances.tsv w]
set pins [open $out_dir/pins.tsv w]
puts $instances "instance\tmaster\ttype\tsource\tarea_um2"
puts $pins "instance\tpin\tdirection\tnet\tsignal"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$inst getName]
  puts $instances [join [list $name [$master getName] [$master getType] [$inst getSourceType] [format %.4f $area]] \t]
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set signal [$net getSigType]
    if {$signal eq "POWER" || $signal eq "GROUND"} continue
    puts $pins [join [list $name [[$term getMTerm] getName] [$term getIoType] [$net getName] $signal] \t]
  }
  incr count
}
close $instances

# Block ports as pins of an instance named by the port
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {$net eq "NULL"} continue
  set signal [$net getSigType]
  if {$signal eq "POWER" || $signal eq "GROUND"} continue
  puts $pins [join [list "<port>" [$term getName] [$term getIoType] [$net getName] $signal] \t]
}
close $pins

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set die [$block getDieArea]
set sizes [open $out_dir/sizes.tsv w]
puts $sizes "figure\tvalue"
puts $sizes "core_um2\t[format %.2f [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]"
puts $sizes "die_um2\t[format %.2f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]"
close $sizes

if {$count == 0} { fail "no instances in $odb_file" }
puts "unit report: $count instances written to $out_dir"
