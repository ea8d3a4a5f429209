# deliberate test bug: the DAC_FORMAT register of the dac_format ECO left out of its scan chain in a copy of the ECO'd
# database, its predecessor's scan output joined straight to the flop after it, as an ECO that forgets the stitch leaves it
set database build/eco/dac_format/flow/final.odb
read_db $database
set block [ord::get_db_block]

set flop [$block findInst eco_fmt_format]
if {$flop eq "NULL"} {
  puts "fault: no eco_fmt_format in $database"
  exit 1
}
set input [[$flop findITerm SI] getNet]
set output [[$flop findITerm QN] getNet]
foreach iterm [$output getITerms] {
  if {[[$iterm getMTerm] getName] ne "SI"} continue
  $iterm disconnect
  $iterm connect $input
  puts "fault: [[$iterm getInst] getName] SI moved from [$output getName] to [$input getName]"
}
[$flop findITerm SI] disconnect

# written beside the database and then renamed, so that no other link to the file sees the change
write_db $database.fault
file rename -force $database.fault $database
