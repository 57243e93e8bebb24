# Parasitics cut short

# Cut the extracted file after the first capacitor of a net halfway through, as a killed writer or a
# full disk would leave it. Every line that is left still parses, so only the missing end of that net
# shows the cut.
set channel [open $spef r+]
seek $channel [expr {[file size $spef] / 2}]
gets $channel
while {[gets $channel line] >= 0 && $line ne "*CAP"} {
}
gets $channel line
chan truncate $channel [tell $channel]
close $channel
puts "clock_coupling: cut $spef to [file size $spef] bytes, after the line \"$line\""
