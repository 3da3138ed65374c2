set database $::env(HANDOFF_DATABASE)
set output_dir $::env(HANDOFF_DIR)
set signoff_dir $::env(HANDOFF_SIGNOFF)
set corners {slow typ fast}

# sign-off's own parasitics
# Sign-off extracts the layout once and keeps a copy for each corner. Those copies are handed off as they
# are when its last run recorded exactly this database.
set recorded ""
set report $signoff_dir/report.json
if { [file exists $report] } {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pattern "\"\[^\"\]*/[file tail $database]\": \"(\[0-9a-f\]{64})\""
  regexp $pattern $text -> recorded
}
set actual [lindex [exec sha256sum $database] 0]

if { $recorded eq $actual } {
  foreach corner $corners {
    set found [glob -nocomplain $signoff_dir/parasitics/${corner}_*.spef]
    if { [llength $found] != 1 } {
      puts "FAIL: sign-off recorded this database but has [llength $found] SPEF files for $corner"
      exit 1
    }
    file copy -force [lindex $found 0] $output_dir/keady_dmc_$corner.spef
    puts "spef $corner: sign-off's [file tail [lindex $found 0]]"
  }
  exit 0
}
if { $recorded eq "" } {
  puts "spef: no sign-off record in $signoff_dir, so the layout is extracted here"
} else {
  puts "spef: sign-off recorded another database, so the layout is extracted here"
}

# cut resistances
# The extraction rules have no via resistance, and the database holds the platform's estimates, a tenth of
# the technology LEF's values. Each cut layer gets the LEF's value, as in sign-off.
set channel [open $::env(HANDOFF_TECH_LEF)]
regsub -all -line {#.*$} [read $channel] "" tech_text
close $channel
set cuts [dict create]
foreach {block name body} [regexp -all -inline -line {^\s*LAYER\s+(\w+)\s*\n((?:.*\n)*?)\s*END\s+\1\s*$} $tech_text] {
  if { [regexp -line {^\s*TYPE\s+CUT\s*;} $body] && [regexp -line {^\s*RESISTANCE\s+([0-9.eE+-]+)} $body -> ohms] } {
    dict set cuts $name $ohms
  }
}
if { [dict size $cuts] == 0 } {
  puts "FAIL: no cut resistance in $::env(HANDOFF_TECH_LEF)"
  exit 1
}

read_db $database
if { [[ord::get_db] hasHierarchy] } {
  puts "FAIL: $database is hierarchical, and only a flat database is extracted here"
  exit 1
}
dict for {name ohms} $cuts {
  [[ord::get_db_tech] findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(HANDOFF_RCX_RULES)
set nominal $output_dir/keady_dmc_nominal.spef
write_spef $nominal

# corner copies
# The kit's rules are nominal. Sign-off scales their capacitance by the spread of the kit's other rule sets,
# 1.12 at the slow corner and 0.88 at the fast one, and the copies here are scaled the same way.
set channel [open $nominal]
set text [read $channel]
close $channel
file delete $nominal
if { [string first "*C_UNIT 1 PF" $text] < 0 || [string first "*D_NET" $text] < 0 } {
  puts "FAIL: the extraction wrote no routed net"
  exit 1
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set channel [open $output_dir/keady_dmc_$corner.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
  puts "spef $corner: extracted here, capacitance scaled by $scale"
}
