# Parasitics without one driven net

# Drop the first net past the middle of the extracted file that has a driver and a load, as a writer
# that skipped a net would leave it. Every line that is left still parses.
set text [read_text $spef]
set start [string first "\n*D_NET " $text [expr {[string length $text] / 2}]]
while {$start >= 0} {
  set end [string first "\n*END" $text $start]
  set section [string range $text $start [expr {$end + 4}]]
  if {[regexp {\n\*I \S+ O} $section] && [regexp {\n\*[IP] \S+ I} $section]} {
    break
  }
  set start [string first "\n*D_NET " $text $end]
}
if {$start < 0} {
  error "no driven net found past the middle of $spef"
}
regexp {^\n\*D_NET (\S+)} $section -> net
if {[string index $net 0] eq "*"} {
  regexp "\n\\$net (\\S+)\n" $text -> net
}
write_text $spef [string replace $text $start [expr {$end + 4}]]
puts "coupling_bound: case: removed the net $net, [string length $section] bytes, from $spef"
